# window SRAMs 0 to 3 1 um off the west core edge
FNR == NR {
    next
}

$1 == "-" && $3 == "fakeregfile_128x64" && $2 ~ /^g_window\\\[[0-3]\\\]\./ && $6 == "(" {
    $7 += 1000
    moved++
}

{
    print
}

END {
    if (moved != 4) {
        print "moved " moved + 0 " of window SRAMs 0 to 3" > "/dev/stderr"
        exit 1
    }
}
