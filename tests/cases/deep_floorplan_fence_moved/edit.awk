# the X block fence 25 um further west, over the west window column
FNR == NR {
    next
}

$1 == "REGIONS" {
    regions = 1
}

regions && $1 == "-" && $2 == "x_block" && $3 == "(" && $7 == "(" {
    $4 -= 25000
    $8 -= 25000
    moved++
    regions = 0
}

{
    print
}

END {
    if (moved != 1) {
        print "no fence region found" > "/dev/stderr"
        exit 1
    }
}
