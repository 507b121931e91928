# path SRAM 0 1 um further east, away from window SRAM 5
FNR == NR {
    next
}

$1 == "-" && $3 == "fakeregfile_128x64" && $2 ~ /^g_path\\\[0\\\]\./ && $6 == "(" {
    $7 += 1000
    moved++
}

{
    print
}

END {
    if (moved != 1) {
        print "path SRAM 0 not found" > "/dev/stderr"
        exit 1
    }
}
