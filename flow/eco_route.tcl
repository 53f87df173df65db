# fsp ECO on the routed database: detailed route from the kept guides, then extraction
# The eco stage repaired the routed database and removed its wires (flow/eco.tcl), or repaired
# it in place or found nothing to repair, and kept them. The router runs as in the route stage,
# alone and with twelve threads, and extraction at both corners then shows the slack that the
# repair left.

source flow/corners.tcl
read_stage_after_tree
set_thread_count 12
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set flow_dir [file dirname $::env(FLOW_OUTPUT)]

# When the eco stage kept the wires, the database is kept: routing it again would take as long
# as the route stage. Otherwise the eco stage removed every wire, and none may be left half done.
set wired 0
set bare 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr bare } else { incr wired }
}
puts "eco_route: $wired nets with wires, $bare without"
if {$bare == 0} {
  puts "eco_route: the eco stage kept every wire, so the routed database is kept"
} elseif {$wired == 0} {
  detailed_route -output_drc $flow_dir/eco_route_drc.rpt -or_seed 1 -verbose 1
  puts "eco_route: [detailed_route_num_drvs] violations after the last iteration"
} else {
  error "eco_route: $wired nets routed and $bare not: the eco stage left a partly routed database"
}
global_connect
write_stage_output

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/eco_route.spef
}
report_corner_slack "eco_route: routed again"
puts "eco_route: [sta::max_slew_violation_count] pins over their slew limit"
