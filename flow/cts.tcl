# fsp clock tree
# The SRAM clock pins are taken off the tree while it is built, so that the builder balances
# the registers alone, and are then hung on the lane's tree ahead of their pin flops.

source flow/corners.tcl
read_stage_input
read_mode_sdc flow
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# SRAM clock pins off the tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] SRAM clock pins held off the tree"

# Tree
# LVT buffers, like the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Buffers every 60 um on long branches, so that the builder balances them itself, and no repair
# of long clock wires adds stages after it.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -distance_between_buffers 60 -sink_clustering_max_diameter 30
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

sta::worst_slack_cmd max


# Sink groups hung on the tree at a chosen arrival
# The SRAM clock pins are given a buffer of their own, fed from a point of the tree near them
# whose arrival, with that buffer, lands on the group's target.
# Passes then measure each group and move its buffer's input to the point that suits the
# delay that it showed. Only points within reach count, since a long branch would slow the
# rest of that net.
set hook_reach [dbu 40.0]

# Nets of a tree, from its root net down through the tree buffers but not through clock gates
proc tree_nets {root} {
  set queue [list $root]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        # Dummy loads that balance the tree drive no net.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tap points: the input of every tree buffer, with its net and arrival
proc tree_taps {nets} {
  set taps {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend taps [list $net [clock_arrival [iterm_pin $iterm]] {*}[inst_center $inst]]
      }
    }
  }
  return $taps
}

proc nearby_taps {taps x y reach} {
  foreach scale {1 2 4} {
    set found {}
    foreach tap $taps {
      if {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y) <= $scale * $reach} {
        lappend found $tap
      }
    }
    if {[llength $found]} {
      return $found
    }
  }
  error "no tree point lies near ([um $x], [um $y])"
}

proc closest_tap {taps target offset} {
  set best ""
  set best_error 1e9
  foreach tap $taps {
    set error [expr {abs([lindex $tap 1] + $offset - $target)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  return $best
}

proc mean_arrival {iterms} {
  return [mean [lmap iterm $iterms {clock_arrival [iterm_pin $iterm]}]]
}

set groups {}
proc hang_group {name iterms master target x y taps} {
  global groups hook_reach
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_hook_$name"]
  set net [odb::dbNet_create $block "clock_hook_${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set near [nearby_taps $taps $x $y $hook_reach]
  set tap [closest_tap $near $target 30.0]
  [$buffer findITerm A] connect [lindex $tap 0]
  dict set groups $name [list $buffer $iterms $target $near $tap]
}

# SRAM clock pins, 40 ps ahead of their wrapper's flops
set macro_lead 40.0
set lane_taps {}
set macro_pins {}
foreach {iterm old_net_name} $macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {macro_name iterms} $macro_pins {
  set macro [[lindex $iterms 0] getInst]
  set lane [lane_of $macro]
  if {![dict exists $lane_taps $lane]} {
    set gate [$block findInst "g_lane\\\[$lane\\\].u_lane/u_clock_gate/u_icg"]
    if {$gate eq "NULL"} {
      error "lane $lane has no clock gate"
    }
    dict set lane_taps $lane [tree_taps [tree_nets [[$gate findITerm GCLK] getNet]]]
  }
  set wrapper [string range $macro_name 0 [string last / $macro_name]]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string first $wrapper [$inst getName]] == 0 && [string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [$inst findITerm CLK]
    }
  }
  if {![llength $flops]} {
    error "no pin flops found for $macro_name"
  }
  set target [expr {[mean_arrival $flops] - $macro_lead}]
  set box [$macro getBBox]
  set pin_y [[[lindex $iterms 0] getBBox] yMin]
  if {[[$macro getMaster] getName] eq $point_macro} {
    set x [expr {[$box xMin] - [dbu 3.0]}]
  } else {
    set x [expr {[$box xMax] + [dbu 3.0]}]
  }
  set suffix [string map {/ _ \\ {} [ {} ] {} . _} [string trimright $wrapper /]]
  hang_group $suffix $iterms BUFx16f_ASAP7_75t_L $target $x $pin_y [dict get $lane_taps $lane]
}

for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  dict for {name entry} $groups {
    lassign $entry buffer iterms target near tap
    set arrival [mean_arrival $iterms]
    puts [format "cts: pass %d, %s at %.1f ps, target %.1f ps" $pass $name $arrival $target]
    if {abs($arrival - $target) > 6.0 && $pass < 4} {
      set better [closest_tap $near $target [expr {$arrival - [lindex $tap 1]}]]
      if {[lindex $better 0] ne [lindex $tap 0]} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $better 0]
        dict set groups $name [list $buffer $iterms $target $near $better]
        incr moved
      }
    }
  }
  if {!$moved} break
}

# Leaf buffers that the groups left without a load
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: $removed leaf buffers left without a load removed"
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
write_stage_output

# Arrivals after the tree
# The timer may not yet trace the clock through the SRAM buffers made above in this session;
# the repair stage reports every arrival from a fresh read.
if {[catch {report_clock_arrivals cts} message]} {
  puts "cts: arrivals not reported here: $message"
}
