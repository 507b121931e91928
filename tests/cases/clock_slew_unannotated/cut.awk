# the net named by -v net loses its parasitics, as a SPEF written before that net was routed
/^\*NAME_MAP/ { in_map = 1 }
in_map && $2 == net { index_name = $1 }
/^\*D_NET/ { skip = (index_name != "" && $2 == index_name) || $2 == net; if (skip) found = 1 }
!skip { print }
/^\*END/ { skip = 0 }
END { if (!found) exit 1 }
