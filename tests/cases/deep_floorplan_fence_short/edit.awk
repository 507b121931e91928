# the last register of the X block group left out of it
FNR == NR {
    next
}

NF >= 5 && $(NF - 3) == "+" && $(NF - 2) == "REGION" && $(NF - 1) == "x_block" && $(NF - 4) ~ /^u_/ {
    dropped = $(NF - 4)
    $(NF - 4) = ""
}

{
    print
}

END {
    if (dropped == "") {
        print "no register ends the X block group" > "/dev/stderr"
        exit 1
    }
}
