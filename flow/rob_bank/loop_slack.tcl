set clock_tree_built 1
set start 6_final
set corners ss
source flow/rob_bank/setup.tcl
read_spef $build/6_final.spef

# the X loop's own ends on the extracted layout
set loop_pins [get_pins [lmap pattern $loop_endpoints { string cat $pattern /D }]]
set loop_path [lindex [find_timing_paths -path_delay max -to $loop_pins -group_path_count 1] 0]
puts [format "loop: worst slack %.1f ps at %s from %s, %d ends" [get_property $loop_path slack] \
          [get_full_name [get_property $loop_path endpoint]] [get_full_name [get_property $loop_path startpoint]] \
          [llength $loop_pins]]
report_checks -path_delay max -to $loop_pins -group_path_count 10 -format end > $build/reports/6_final_loop_ends.rpt
report_checks -path_delay max -to $loop_pins -fields {slew capacitance fanout} > $build/reports/6_final_loop_paths.rpt
