# the context SRAM 1 um higher than window SRAM 6
FNR == NR {
    next
}

$1 == "-" && $3 == "fakeregfile_128x64" && $2 ~ /^u_context\./ && $6 == "(" {
    $8 += 1000
    moved++
}

{
    print
}

END {
    if (moved != 1) {
        print "context SRAM not found" > "/dev/stderr"
        exit 1
    }
}
