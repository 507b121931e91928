# the X block fence twice its height
FNR == NR {
    next
}

$1 == "REGIONS" {
    regions = 1
}

regions && $1 == "-" && $2 == "x_block" && $3 == "(" && $7 == "(" {
    $9 += $9 - $5
    grown++
    regions = 0
}

{
    print
}

END {
    if (grown != 1) {
        print "no fence region found" > "/dev/stderr"
        exit 1
    }
}
