# The first pass takes the places of window SRAMs 1 and 2, and the second writes the bank with
# the two places exchanged.
BEGIN {
    first = "g_window\\[1\\].u_window.u_macro"
    second = "g_window\\[2\\].u_window.u_macro"
}

FNR == NR {
    if ($1 == "-" && ($2 == first || $2 == second) && $4 == "+") {
        place[$2] = substr($0, index($0, "+"))
    }
    next
}

$1 == "-" && ($2 == first || $2 == second) && $4 == "+" {
    other = ($2 == first) ? second : first
    print substr($0, 1, index($0, "+") - 1) place[other]
    swapped++
    next
}

{
    print
}

END {
    if (swapped != 2) {
        print "window SRAMs 1 and 2 not found" > "/dev/stderr"
        exit 1
    }
}
