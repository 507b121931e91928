# rob_bank_full: the bank of release 1.2, set over the spare bank's settings and the 1.0 outline

# routing
# The repair on the global routes keeps only its margin in hand and gives the rest back in later
# steps, so the worst slack at the end of the route lands wherever that margin leaves it.
set route_setup_margin 60

# repair on the routed database
set eco_slew_margin 10
set eco_setup_margin 0
set eco_hold_margin 10

# static test inputs
set test_tree_parasitics global_route

# metal-only changes
# The stage keeps the standing wire of each changed net and routes only its new ends below M5, so
# that a fix changes no mask above M4.
set metal_keep_wires 1
