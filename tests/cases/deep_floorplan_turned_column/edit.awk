# window SRAMs 4 to 7 turned to face east
FNR == NR {
    next
}

$1 == "-" && $3 == "fakeregfile_128x64" && $2 ~ /^g_window\\\[[4-7]\\\]\./ && $4 == "+" && $10 == "N" {
    $10 = "FN"
    turned++
}

{
    print
}

END {
    if (turned != 4) {
        print "turned " turned + 0 " of window SRAMs 4 to 7" > "/dev/stderr"
        exit 1
    }
}
