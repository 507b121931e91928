set clock_tree_built 0
set start 3_place
set corners {ss}
set sdc_file sdc/rob_bank.view.sdc
source flow/rob_bank/setup.tcl

# views of the placed bank
# The top's synthesis and early constraint checks need the bank's pins and arcs before it is routed.
estimate_parasitics -placement
file mkdir $build/placed
write_timing_model -library_name ${design}_ss $build/placed/${design}_ss.lib
write_abstract_lef -bloat_occupied_layers $build/placed/$design.lef
