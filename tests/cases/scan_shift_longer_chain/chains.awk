BEGIN {
    FS = OFS = "\t"
}

# the chain from scan_in[3] is listed one flop longer than the layout made it
NR == 4 {
    $4 = $4 + 1
}

{
    print
}
