# fsp global route, with repair on its parasitics at both corners

source flow/corners.tcl
read_stage_after_tree
source $platform_dir/setRC.tcl

# Layers
# Signals stay on M2 to M7, as M8 and M9 carry only the power mesh. Clocks start on M4.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

set flow_dir [file dirname $::env(FLOW_OUTPUT)]
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "global_route: routed"

# Repair on the routed estimate, then route the changed nets again
# Hold was repaired with a margin after the tree, so it is repaired here only where the routed
# estimate still shows a miss.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 5
}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack "global_route: repaired"

global_connect
check_supplies
write_stage_output
