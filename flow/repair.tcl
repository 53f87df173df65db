# fsp timing repair after the clock tree, at the slow and the fast corner

source flow/corners.tcl
read_stage_after_tree
estimate_placed_parasitics
report_clock_arrivals repair
report_corner_slack "repair: before"

# Sign-off holds every pin to the Liberty limit of 320 ps. On the third run's routed database
# 51 pins, most on one net fanning out in lane 2's linker, read up to 358 ps at SS where the
# placed estimate had passed them, so the slew target is 15% below the limit.
repair_design -slew_margin 15
estimate_placed_parasitics

# Setup first, then hold with a margin for the routed parasitics
# The SDC's hold uncertainty is already 10 ps. A further 15 ps of margin put hold buffers on
# 7,268 of the 18,708 scan hops, whose slack between flops of one leaf is 17 to 22 ps at the
# fast corner; 5 ps leaves 794 of them, and the stage after routing repairs what extraction shows.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
global_connect

detailed_placement
check_placement -verbose
estimate_placed_parasitics
report_corner_slack "repair: after"

check_supplies
write_stage_output
