# the top's view with its scan_in bus and the bus type left out
/^  type \("scan_in"\) *\{/ || /^    bus\("scan_in"\) *\{/ {
    skip = 1
    depth = 0
    dropped++
}
skip {
    depth += gsub(/[{]/, "{") - gsub(/[}]/, "}")
    if (depth == 0) {
        skip = 0
    }
    next
}

{
    print
}

END {
    if (dropped != 2) {
        print "no scan_in bus type and bus to leave out" > "/dev/stderr"
        exit 1
    }
}
