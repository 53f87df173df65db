# fsp timing repair after the clock tree, at the slow and the fast corner
# The SDC is read again with the tree built, so that port budgets count from the mean clock
# arrival.

source flow/corners.tcl
read_stage_input_corners
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_placed_parasitics
report_clock_arrivals repair
report_corner_slack "repair: before"

repair_design
estimate_placed_parasitics

# Setup first, then hold with a margin for the routed parasitics
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
global_connect

detailed_placement
check_placement -verbose
estimate_placed_parasitics
report_corner_slack "repair: after"

check_supplies
write_stage_output
