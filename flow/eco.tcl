# fsp ECO on the routed database
# Extracted parasitics at both corners show what routing left. Any setup or hold miss is
# repaired, the moved and new cells are legalized, and only the touched nets are routed again.

source flow/corners.tcl
read_stage_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Extraction has one rule set for the kit. Its SPEF is read for each corner in turn: read once,
# it leaves the fast corner's hold a few ps off.
set flow_dir [file dirname $::env(FLOW_OUTPUT)]
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_routed $flow_dir/eco_routed.spef
report_corner_slack "eco: routed"

set misses 0
foreach corner {slow fast} {
  if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
    incr misses
  }
}
if {!$misses} {
  puts "eco: nothing to repair"
  write_stage_output
  return
}

# Unchanged cells stay where they are, so that only new and resized cells move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
global_route -end_incremental
puts "eco: $touched net wires removed for rerouting"
detailed_route -output_drc $flow_dir/eco_drc.rpt -or_seed 1 -verbose 1
puts "eco: [detailed_route_num_drvs] violations after rerouting"
global_connect
extract_routed $flow_dir/eco_repaired.spef
report_corner_slack "eco: repaired"
check_supplies
write_stage_output
