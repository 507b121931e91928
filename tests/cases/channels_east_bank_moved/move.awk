$1 == "UNITS" && $2 == "DISTANCE" {
    units = $4
}

$1 == "-" && $2 == "u_bank3" && ($5 == "FIXED" || $5 == "PLACED") {
    sub(/\( *-?[0-9]+ /, "( " $7 - units / 2 " ")
}

{
    print
}
