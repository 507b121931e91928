set start 3_place
set corners ss
source flow/rob_bank/setup.tcl
estimate_parasitics -placement

# worst slack of each group of ends on the placed bank, at SS
# The 1.3 bank has one window write enable, one path write enable and no read enable of its own, so
# its read groups are the R0 valid bit that enables every read.
set groups {
    {window write enables} {u_execute.copy_window_write*}
    {path write enables} {u_execute.copy_path_write*}
    {read enable} {u_input.r0_read* u_input.r0_valid*}
    {X loop} {u_execute.w_window* u_execute.w_context* u_execute.copy_window\[* u_execute.copy_context\[*}
}
foreach {group patterns} $groups {
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $pattern /D }]]
    if {[llength $pins] == 0} {
        error "no ends for $group"
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    puts [format "ends: %s, worst slack %.1f ps at %s from %s, %d ends" $group [get_property $path slack] \
              [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] [llength $pins]]
}
report_worst_slack -max -digits 1
