# fsp detailed route

source flow/setup.tcl
read_stage_input
# Detailed routing is the longest stage and runs alone, so it takes twelve threads.
set_thread_count 12
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set flow_dir [file dirname $::env(FLOW_OUTPUT)]
# ROUTE_END_ITER, when set, ends the router after that many iterations with its markers left in
# place, so that extraction and sign-off can read a fully wired database while the router's
# convergence is still open. Unset, the router runs its own schedule to the end.
set end_iter {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
# The router's guide updates are not saved into the database: the fourth run saved them, and the
# ECO stage's router, reading 1,085,294 saved guides where the route stage had read 1,322,085 from
# global route, went through the whole design with millions of markers (runs/route-fourth.rst).
detailed_route -output_drc $flow_dir/route_drc.rpt -or_seed 1 -verbose 1 {*}$end_iter
set violations [detailed_route_num_drvs]
puts "route: $violations violations after the last iteration"

write_stage_output
