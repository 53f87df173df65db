# fsp ECO on the routed database: repair
# Extracted parasitics at both corners show what routing left. A miss is first repaired in
# place, by a change of cell flavour that keeps every wire. Whatever that leaves is repaired
# with new and resized cells, which are legalized, and global routing gives the new and changed
# nets their guides. The detailed router cannot route only the touched nets here: handed the
# routed database with those nets unwired, it assigned tracks to every net again on top of the
# wires that it had read, and counted 1.7 million markers within a third of its first iteration,
# twice over (runs/route-fourth.rst, runs/route-fifth.rst). So this stage then removes every
# signal and clock wire and keeps the guides, and the eco_route stage routes the design again
# from them, as the route stage did.

source flow/corners.tcl

# Clock-pin slew at the typical corner
# Sign-off holds every register clock pin to 60 ps of slew at the typical corner, the kit's
# limit for clock pins, and no stage before this one times that corner. So this stage reads the
# typical views as a third corner. On the ninth run's final database the far pins of two lane
# leaf buffers reached 65.2 ps: the tree builder had put every leaf buffer of the lane's gated
# clock on one column, 17 um inside the lane's west edge, and these two lay 12 to 13 um from
# the median of their 30 flops. The fastest flavour of the buffer still left 63.2 ps there,
# since the wire sets that slew. A buffer with a pin within the margin of the limit moves to
# the median of its pins instead.
set typical_clock_slew_limit 60.0
set typical_clock_slew_margin 5.0
rename define_corners define_kit_corners
proc define_corners {args} {
  define_kit_corners {*}$args typical
}
proc read_typical_views {} {
  global platform_dir macro_names
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_${release}.lib*]
      if {[llength $files] != 1} {
        error "expected one $group $flavour library at TT, found [llength $files]"
      }
      read_liberty -corner typical [lindex $files 0]
    }
  }
  foreach macro $macro_names {
    read_liberty -corner typical $platform_dir/lib/NLDM/$macro.lib
  }
}
proc read_stage_input_corners {} {
  read_kit_corners
  read_typical_views
  read_db $::env(FLOW_INPUT)
}
set eco_corners {slow fast typical}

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
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}

# Drivers (database instances) of the nets whose register clock pins come within the margin of
# the limit at the typical corner, each with the worst slew on its net
proc typical_clock_slew_drivers {} {
  set scenes [sta::find_scenes typical]
  set bound [expr {$::typical_clock_slew_limit - $::typical_clock_slew_margin}]
  set drivers {}
  set worst 0
  set worst_pin ""
  set over 0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set slew 0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew <= $bound} continue
    incr over
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![dict exists $drivers $inst] || [dict get $drivers $inst] < $slew} {
        dict set drivers $inst $slew
      }
    }
  }
  if {![llength $pins]} {
    error "eco: no register clock pin found"
  }
  puts [format "eco: typical clock-pin slew at most %.1f ps (%s), %d of %d pins over %.1f ps, on %d nets" \
    $worst $worst_pin $over [llength $pins] $bound [dict size $drivers]]
  return $drivers
}

extract_routed $flow_dir/eco_routed.spef
report_corner_slack "eco: routed"

# Hold under 1 ps counts as a miss: a flavour change in place gains about 8 ps, and a routed
# database that meets hold only to within a rounding of sign-off's figure is no hand-off.
set hold_floor 1.0

proc count_misses {} {
  set misses 0
  foreach corner {slow fast} {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < $::hold_floor} {
      incr misses
    }
  }
  set slew_misses [sta::max_slew_violation_count]
  puts "eco: $slew_misses pins over their slew limit"
  set clock_misses [dict size [typical_clock_slew_drivers]]
  return [expr {$misses + $slew_misses + $clock_misses}]
}

# Extraction rewrites the routed wires in this session and drops the router's patches (264,820
# in the seventh run, whose DEF then broke V1 enclosure 37,953 times), so a database that keeps
# its wires is written from a fresh copy of the routed one, with the flavour changes applied.
set flavour_changes {}

proc write_routed_copy {} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(FLOW_INPUT)
  set routed_block [[$routed getChip] getBlock]
  set changed 0
  dict for {name masters} $::flavour_changes {
    lassign $masters first last
    if {$first eq $last} continue
    set inst [$routed_block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $first} {
      error "eco: $name is not a $first in the routed database"
    }
    $inst swapMaster [$routed findMaster $last]
    incr changed
  }
  odb::write_db $routed $::env(FLOW_OUTPUT)
  puts "eco: $changed flavour changes written onto the routed database"
}

if {![count_misses]} {
  puts "eco: nothing to repair"
  write_routed_copy
  exit
}

# Repair in place
# Cells of one function and drive in the three flavours share their layout and pins, so a
# change of flavour keeps every wire. A hold miss takes a slower flavour on its data path where
# the cell's setup slack leaves room, and a pin over its slew limit a faster driver.
proc flavour_step {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch {SL L R} $flavour] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  return $stem[lindex {SL L R} $index]
}

proc endpoint_hold {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc instance_setup {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc swap_master {inst name} {
  set inst_name [$inst getName]
  set first [[$inst getMaster] getName]
  if {[dict exists $::flavour_changes $inst_name]} {
    set first [lindex [dict get $::flavour_changes $inst_name] 0]
  }
  $inst swapMaster [[ord::get_db] findMaster $name]
  dict set ::flavour_changes $inst_name [list $first $name]
}

# Slower flavours on hold paths, from the endpoint back, to 2 ps while setup keeps 20 ps
proc repair_hold_in_place {} {
  set swapped 0
  set endpoints {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::hold_floor \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[dict exists $endpoints $name]} continue
      set cells {}
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output"} continue
        set cell [get_cells -of_objects $point_pin]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set cells [linsert $cells 0 [list $inst $cell]]
      }
      # The capturing register last: its flavour moves its hold time
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend cells [list $inst $cell]
      }
      dict set endpoints $name [list $pin $cells]
    }
  }
  dict for {name entry} $endpoints {
    lassign $entry pin cells
    foreach candidate $cells {
      lassign $candidate inst cell
      while {[endpoint_hold $pin] < 2} {
        set master [[$inst getMaster] getName]
        set slower [flavour_step $master 1]
        if {$slower eq ""} break
        set before [endpoint_hold $pin]
        swap_master $inst $slower
        if {[endpoint_hold $pin] <= $before || [instance_setup $cell] < 20} {
          swap_master $inst $master
          break
        }
        incr swapped
      }
    }
    puts [format "eco: in place, %s hold %.1f ps" $name [endpoint_hold $pin]]
  }
  return $swapped
}

# Faster flavours on the drivers of pins over their slew limit
proc repair_slew_in_place {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} continue
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set swapped 0
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    while {1} {
      set master [[$inst getMaster] getName]
      set faster [flavour_step $master -1]
      if {$faster eq ""} break
      swap_master $inst $faster
      incr swapped
    }
    puts "eco: in place, $name is now [[$inst getMaster] getName]"
  }
  return $swapped
}

# A faster driver speeds its fanout's hold paths, and a slower register loads its clock leaf a
# little more, so each round repairs slew first and hold after, until nothing is left to change.
# A swap drops the parasitics of the nets on the cell, which the timer then takes from wire
# load models: on the eighth run's routed database five mask-port flops read -1,337.6 ps of
# setup at SS after their swap. The wires stay as they were, so the SPEF is read again.
for {set round 1} {$round <= 3} {incr round} {
  set swapped [repair_slew_in_place]
  incr swapped [repair_hold_in_place]
  # A round that changes nothing leaves the timing as it was.
  if {!$swapped} break
  foreach corner $eco_corners {
    read_spef -corner $corner $flow_dir/eco_routed.spef
  }
  report_corner_slack "eco: in place, round $round, $swapped flavour changes"
  if {![count_misses]} {
    puts "eco: repaired in place, every wire kept"
    write_routed_copy
    exit
  }
}

# Unchanged cells stay where they are, so that only new, moved and resized cells are legalized.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Clock buffers whose register pins reach the margin of the typical slew limit move to the
# median of their pins, and the legalizer below finds them a site there. The SPEF is read again
# for the timer, so that the moved nets keep their routed parasitics until they are routed anew.
set moved_buffers 0
dict for {inst slew} [typical_clock_slew_drivers] {
  set name [$inst getName]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "eco: $name drives clock pins of [format %.1f $slew] ps at the typical corner and is no buffer"
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco: no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend xs $x
    lappend ys $y
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  puts [format "eco: %s (%.1f ps at the typical corner) moved %.1f um to the median of its %d pins" \
    $name $slew [um $distance] [llength $xs]]
  incr moved_buffers
}
puts "eco: $moved_buffers clock buffers moved for the typical clock-pin slew"
foreach corner $eco_corners {
  read_spef -corner $corner $flow_dir/eco_routed.spef
}

repair_design -slew_margin 5
# Routing again from the guides moves wires near the changes, so both repairs keep a margin.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8

# Hold endpoints left by repair
# repair_timing can stop short of a few hold endpoints (RSZ-0064): the third run's routed
# database kept 159 misses at FF after it added one buffer. Each endpoint still short at either
# corner gets a buffer of its own at its pin, for up to three rounds, where its setup slack at
# the slow corner leaves room for one.
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} break
  set index 0
  foreach pin $pins {
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup ne "" && $setup < 30} {
      puts "eco: round $round, $pin keeps its hold miss: setup slack $setup ps"
      continue
    }
    insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_$index
    incr index
  }
  puts "eco: round $round, $index of [llength $pins] hold endpoints get a buffer"
  if {!$index} break
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved, counted for the log
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr touched
}
global_route -end_incremental
puts "eco: $touched new, moved or resized instances"

# Typical clock-pin slew on the global routes' estimate, for the log
estimate_parasitics -global_routing
typical_clock_slew_drivers

# Every signal and clock wire goes; the guides stay for the eco_route stage.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: $removed net wires removed, [llength [$block getNets]] nets"
global_connect
check_supplies
write_stage_output
