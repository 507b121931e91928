# The bank's netlist is read twice, first for the width of its scan_in bus. The second pass writes it
# with that bus as single-bit ports, as a netlist writer that splits buses would.
FNR == NR {
    if ($1 == "input" && $3 == "scan_in;" && $2 ~ /^\[[0-9]+:0\]$/) {
        width = substr($2, 2, index($2, ":") - 2) + 1
    }
    next
}

# port list
NF == 1 && $1 ~ /^scan_in[,)]/ && width > 0 {
    tail = substr($1, 8)
    for (bit = 0; bit < width; bit++) {
        printf "    \\scan_in[%d] %s\n", bit, (bit < width - 1) ? "," : tail
    }
    next
}

# declaration
$1 == "input" && $3 == "scan_in;" && width > 0 {
    for (bit = 0; bit < width; bit++) {
        printf " input \\scan_in[%d] ;\n", bit
    }
    split_ports = 1
    next
}

# connections
{
    line = $0
    out = ""
    while (match(line, /\(scan_in\[[0-9]+\]\)/)) {
        out = out substr(line, 1, RSTART) "\\" substr(line, RSTART + 1, RLENGTH - 2) " )"
        line = substr(line, RSTART + RLENGTH)
    }
    print out line
}

END {
    if (!split_ports) {
        print "no scan_in bus to split" > "/dev/stderr"
        exit 1
    }
}
