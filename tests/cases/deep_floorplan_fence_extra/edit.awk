# The first pass finds the first scan flop of the input stage, and the second writes the bank with
# that flop added to the X block group.
FNR == NR {
    if (extra == "" && $1 == "-" && $2 ~ /^u_input\./ && $3 ~ /^SDF/) {
        extra = $2
    }
    next
}

extra != "" && NF >= 4 && $(NF - 3) == "+" && $(NF - 2) == "REGION" && $(NF - 1) == "x_block" {
    $(NF - 3) = extra " +"
    added = 1
}

{
    print
}

END {
    if (!added) {
        print "no input stage flop added to the X block group" > "/dev/stderr"
        exit 1
    }
}
