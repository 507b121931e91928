# the core_clk port delays counted from the other register of a tie at the mean arrival, whose late
# arrival is 4.77 ps later and whose early arrival is 4.75 ps earlier, as the two registers nearest
# the mean lay on an earlier compact top at SS
$1 ~ /^set_(input|output)_delay$/ && $2 == "-clock" && $3 == "core_clk" {
    change = ($4 == "-max") ? 4.77 : -4.75
    if ($1 == "set_output_delay") {
        change = -change
    }
    $5 = sprintf("%.2f", $5 + change)
}
{ print }
