# fsp detailed route

source flow/setup.tcl
read_stage_input
# Detailed routing is the longest stage and runs alone, so it takes twelve threads.
set_thread_count 12
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set flow_dir [file dirname $::env(FLOW_OUTPUT)]
detailed_route -output_drc $flow_dir/route_drc.rpt -or_seed 1 -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after the last iteration"

write_stage_output
