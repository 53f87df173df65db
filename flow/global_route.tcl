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
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold with room for detailed routing
# From this estimate to the extracted database of the sixth run, hold slack fell by up to 13.7 ps
# at endpoints near their limit, half of them by more than 1.3 ps. The ECO stage changes cell
# flavours in place for up to about 8 ps, and only a larger miss routes the design again, so hold
# is repaired here to 8 ps. A scan-in port's budget counts from the core's mean clock arrival,
# and its chain head can sit on a leaf 60 ps later, which routing moved by up to 30 ps against
# the mean: those ports are repaired against an arrival 40 ps earlier.
set scan_reference [at_mean_arrival core_clk]
set_input_delay {*}$scan_reference -min -40 [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin 8
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in[*]}]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack "global_route: repaired"

global_connect
check_supplies
write_stage_output
