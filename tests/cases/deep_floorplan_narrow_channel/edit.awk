# the east window column with the context and path SRAMs 2 um further west
FNR == NR {
    next
}

$1 == "-" && $3 == "fakeregfile_128x64" && $2 ~ /^(g_window\\\[[4-7]\\\]|u_context|g_path\\\[[01]\\\])\./ && $6 == "(" {
    $7 -= 2000
    moved++
}

{
    print
}

END {
    if (moved != 7) {
        print "moved " moved + 0 " of the seven SRAMs east of the channel" > "/dev/stderr"
        exit 1
    }
}
