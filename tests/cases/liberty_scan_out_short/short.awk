# the top's view with its last scan_out port left out of the bus and its type
/^  type \("scan_out"\)/ {
    group = 1
}
group && $1 == "bit_width" {
    sub(/[0-9]+/, $3 - 1)
}
group && $1 == "bit_from" {
    last = $3 + 0
    sub(/[0-9]+/, last - 1)
}
group && /^  }/ {
    group = 0
}

last != "" && index($0, "pin(\"scan_out[" last "]\")") {
    skip = 1
    depth = 0
    dropped = 1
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
    if (!dropped) {
        print "no scan_out bus type or pin to leave out" > "/dev/stderr"
        exit 1
    }
}
