# fsp clock tree
# The SRAM clock pins and the mask-port flops are taken off the tree while it is built, so that
# the builder balances the other registers alone. The SRAMs then hang on lines from their lane's
# clock gate, ahead of their pin flops, and the port flops get a branch of their own.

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

# Mask-port flops off the tree
# The builder reaches their column at the west edge last, up to 60 ps after the mean.
set port_group [$block findGroup mask_port_flops]
if {$port_group eq "NULL"} {
  error "the design has no mask_port_flops group"
}
set port_clocks {}
foreach inst [$port_group getInsts] {
  set iterm [$inst findITerm CLK]
  lappend port_clocks $iterm
  $iterm disconnect
}
puts "cts: [llength $port_clocks] mask-port flops held off the tree"

# Tree
# LVT buffers, like the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Buffers every 60 um on long branches, so that the builder balances them itself, and no repair
# of long clock wires adds stages after it.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -distance_between_buffers 60 -sink_clustering_max_diameter 30
repair_clock_nets

# Last branch buffers far from their leaves
# The builder leaves a branch buffer where the tree's geometry puts it, even when every leaf
# buffer that it drives lies far off, as lane 1's registers west of lane 0's point macro do. Its
# one long wire then carries nine leaves, 50 ps late. We move such a buffer, with its dummy loads,
# to the median of its leaves, so that the long wire carries only its own input.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set xs {}
  set ys {}
  set dummies {}
  set last_branch 1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set load_output [$load findITerm Y]
    if {$load_output ne "NULL" && [$load_output getNet] eq "NULL"} {
      lappend dummies $load
      continue
    }
    if {![string match clkbuf_leaf* [$load getName]]} {
      set last_branch 0
    }
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$last_branch || [llength $xs] < 2} continue
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {$distance <= [dbu 40.0]} continue
  puts [format "cts: %s moved %.1f um to the median of its %d leaves" [$inst getName] [um $distance] [llength $xs]]
  $inst setLocation $x $y
  foreach dummy $dummies {
    $dummy setLocation $x $y
  }
  incr moved
}
puts "cts: $moved branch buffers moved to their leaves"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

sta::worst_slack_cmd max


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

proc mean_arrival {iterms} {
  return [mean [lmap iterm $iterms {clock_arrival [iterm_pin $iterm]}]]
}

# Free branch against the gated lanes
# The builder balances the branch of ungated registers against the lane clock gates' trees with
# a chain of delay buffers, and its estimate left that branch about one buffer late. We take
# off as many of those buffers, next to the branch root, as the difference of the means calls for.
set lane_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
    dict set lane_nets [$net getName] 1
  }
}
set free_arrivals {}
set lane_arrivals {}
set free_sample ""
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set pin [iterm_pin $iterm]
  if {[lmap object [get_property $pin clocks] {get_property $object name}] ne [list core_clk]} continue
  if {[dict exists $lane_nets [$net getName]]} {
    lappend lane_arrivals [clock_arrival $pin]
  } else {
    lappend free_arrivals [clock_arrival $pin]
    set free_sample $iterm
  }
}

# Delay buffers from a free register up to the root, nearest first
set chain {}
set net [$free_sample getNet]
while {$net ne "NULL"} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
  if {[string match delaybuf* [$driver getName]]} {
    lappend chain $driver
  }
  set net [[$driver findITerm A] getNet]
}
set trim 0
if {[llength $chain]} {
  set first [lindex $chain 0]
  set step [expr {[clock_arrival [iterm_pin [$first findITerm Y]]] - [clock_arrival [iterm_pin [$first findITerm A]]]}]
  set trim [expr {min([llength $chain], max(0, int(round(([mean $free_arrivals] - [mean $lane_arrivals]) / $step))))}]
  puts [format "cts: free registers at %.1f ps, gated at %.1f ps, %d delay buffers of %.1f ps, %d taken off" \
    [mean $free_arrivals] [mean $lane_arrivals] [llength $chain] $step $trim]
}
foreach buffer [lrange $chain 0 [expr {$trim - 1}]] {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
if {$trim} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Mask-port branch
# The port flops hang on leaf buffers along their column, fed by two column drivers and a column
# root. A line of buffers brings the clock there from a point of the free tree whose arrival,
# with the line, lands the column on the mean of the core flops.
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc core_flop_mean {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} continue
    set pin [iterm_pin $iterm]
    if {[lmap object [get_property $pin clocks] {get_property $object name}] ne [list core_clk]} continue
    lappend arrivals [clock_arrival $pin]
  }
  return [mean $arrivals]
}

proc port_arrival {} {
  global port_clocks
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [mean_arrival $port_clocks]
}

# Column leaves, twenty flops each
# The leaves stand just east of the column, since the port flops' region admits no other cell.
set column_right 0
set ordered {}
foreach iterm $port_clocks {
  set inst [$iterm getInst]
  set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
  lappend ordered [list $iterm [lindex [inst_center $inst] 1]]
}
set ordered [lsort -integer -index 1 $ordered]
set count [llength $ordered]
set leaf_count [expr {int(ceil($count / 20.0))}]
set leaf_cells {}
set leaf_ys {}
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set members [lrange $ordered [expr {$leaf * $count / $leaf_count}] [expr {($leaf + 1) * $count / $leaf_count - 1}]]
  set y [expr {round([mean [lmap entry $members {lindex $entry 1}]])}]
  set buffer [new_buffer mask_clock_leaf_$leaf BUFx8_ASAP7_75t_L [expr {$column_right + [dbu 0.5]}] $y]
  set net [new_clock_net mask_clock_leaf_${leaf}_out]
  [$buffer findITerm Y] connect $net
  foreach entry $members {
    [lindex $entry 0] connect $net
  }
  lappend leaf_cells $buffer
  lappend leaf_ys $y
}

# Column root and drivers
# Each driver serves the leaves of one half, so no leaf hangs more than a quarter of the column
# away from its driver. One driver for the whole column left 20 ps between the middle leaves and
# the ends.
set root_x [expr {$column_right + [dbu 3.0]}]
set root_y [expr {round([mean $leaf_ys])}]
set column_root [new_buffer mask_clock_root BUFx16f_ASAP7_75t_L $root_x $root_y]
set root_net [new_clock_net mask_clock_root_out]
[$column_root findITerm Y] connect $root_net
set driver_cells {}
for {set half 0} {$half < 2} {incr half} {
  set first [expr {$half * $leaf_count / 2}]
  set last [expr {($half + 1) * $leaf_count / 2 - 1}]
  set y [expr {round([mean [lrange $leaf_ys $first $last]])}]
  set buffer [new_buffer mask_clock_driver_$half BUFx12_ASAP7_75t_L [expr {$column_right + [dbu 1.5]}] $y]
  [$buffer findITerm A] connect $root_net
  set net [new_clock_net mask_clock_driver_${half}_out]
  [$buffer findITerm Y] connect $net
  foreach leaf [lrange $leaf_cells $first $last] {
    [$leaf findITerm A] connect $net
  }
  lappend driver_cells $buffer
}
puts "cts: $count mask-port flops on $leaf_count leaf buffers, column root at ([um $root_x], [um $root_y]) um"

# Line from a tap to the column root
# Its first buffer stands at the tap, so that the tap's net only gains a short stub, and the
# others every 60 um at most.
set line_cells {}
set line_nets {}
proc build_line {tap} {
  global line_cells line_nets column_root root_x root_y
  lassign $tap net arrival x y
  set across [expr {abs($root_x - $x)}]
  set length [expr {$across + abs($root_y - $y)}]
  set stops [expr {max(1, int(ceil($length / double([dbu 60.0]))))}]
  set source $net
  for {set stop 0} {$stop < $stops} {incr stop} {
    set along [expr {$stop * $length / $stops}]
    if {$along <= $across} {
      set line_x [expr {$x + ($root_x > $x ? $along : -$along)}]
      set line_y $y
    } else {
      set line_x $root_x
      set line_y [expr {$y + ($root_y > $y ? 1 : -1) * ($along - $across)}]
    }
    set buffer [new_buffer mask_clock_line_$stop BUFx12_ASAP7_75t_L $line_x $line_y]
    [$buffer findITerm A] connect $source
    set output [new_clock_net mask_clock_line_${stop}_out]
    [$buffer findITerm Y] connect $output
    lappend line_cells $buffer
    lappend line_nets $output
    set source $output
  }
  [$column_root findITerm A] connect $source
  return $length
}

proc remove_line {} {
  global line_cells line_nets column_root
  [$column_root findITerm A] disconnect
  foreach inst $line_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $line_nets {
    odb::dbNet_destroy $net
  }
  set line_cells {}
  set line_nets {}
}

# Tap
# The branch's delay is taken as a fixed part and 0.55 ps per um of line. Each pass measures
# the column, corrects the fixed part, and picks the tap again. The taps aim 6 ps early, since
# smaller cells can slow the column further than larger ones can speed it up.
estimate_parasitics -placement
sta::worst_slack_cmd max
set target [core_flop_mean]
set aim [expr {$target - 6.0}]
set taps {}
foreach tap [tree_taps [tree_nets [[$block findBTerm core_clk] getNet]]] {
  if {![string match mask_clock_* [[lindex $tap 0] getName]]} {
    lappend taps $tap
  }
}
set branch_fixed 90.0
proc predicted_arrival {tap} {
  global branch_fixed root_x root_y
  lassign $tap net arrival x y
  return [expr {$arrival + $branch_fixed + 0.55 * [um [expr {abs($root_x - $x) + abs($root_y - $y)}]]}]
}

set tried {}
set best ""
for {set pass 1} {$pass <= 5} {incr pass} {
  set tap [lindex [lsort -real -index 0 [lmap tap $taps {list [expr {abs([predicted_arrival $tap] - $aim)}] $tap}]] 0 1]
  set tap_name [[lindex $tap 0] getName]
  if {$tap_name in $tried} break
  lappend tried $tap_name
  set length [build_line $tap]
  set arrival [port_arrival]
  puts [format "cts: mask-port pass %d, tap %s at %.1f ps, line of %.0f um, column at %.1f ps, %+.1f from the mean" \
    $pass $tap_name [lindex $tap 1] [um $length] $arrival [expr {$arrival - $target}]]
  if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 1] - $aim)} {
    set best [list $tap $arrival]
  }
  if {abs($arrival - $aim) < 4.0} break
  set branch_fixed [expr {$branch_fixed + $arrival - [predicted_arrival $tap]}]
  remove_line
}
if {![llength $line_cells]} {
  build_line [lindex $best 0]
  set arrival [port_arrival]
}

# Sizes
# A tap moves the column by a whole delay buffer, about 20 ps. The sizes of the column root,
# the leaves, the line and the drivers, in that order, take it the rest of the way.
set error [expr {$arrival - $target}]
foreach {cells masters} [list \
    [list $column_root] {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    $leaf_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    $line_cells {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    $driver_cells {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}] {
  if {abs($error) < 3.0} break
  set current [[[lindex $cells 0] getMaster] getName]
  set best_master $current
  set best_error $error
  foreach master $masters {
    if {$master eq $current} continue
    foreach inst $cells {
      $inst swapMaster [$db findMaster $master]
    }
    set trial [expr {[port_arrival] - $target}]
    if {abs($trial) < abs($best_error)} {
      set best_master $master
      set best_error $trial
    }
  }
  foreach inst $cells {
    $inst swapMaster [$db findMaster $best_master]
  }
  set error $best_error
  puts [format "cts: mask-port %s as %s, column %+.1f ps from the mean" [[lindex $cells 0] getName] $best_master $error]
}
set arrival [port_arrival]
set port_arrivals [lmap iterm $port_clocks {clock_arrival [iterm_pin $iterm]}]
puts [format "cts: mask-port flops from %+.1f to %+.1f ps of the mean" \
  [expr {[tcl::mathfunc::min {*}$port_arrivals] - $target}] [expr {[tcl::mathfunc::max {*}$port_arrivals] - $target}]]

# SRAM clock pins, 40 ps ahead of their wrapper's flops
# The tree points near an SRAM arrive too late for the lead, so each SRAM's clock pins hang on a
# hook buffer fed by a line of buffers from its lane's clock gate. The three lines of a lane share
# a BUFx8 root beside the gate: fed from the gate's ICGx1 directly, or from the lane's root nets,
# they slowed the lane's registers by 20 to 28 ps.
set macro_lead 40.0
set macro_pins {}
foreach {iterm old_net_name} $macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set hook_roots {}
set hooks {}
dict for {macro_name iterms} $macro_pins {
  set macro [[lindex $iterms 0] getInst]
  set lane [lane_of $macro]
  if {![dict exists $hook_roots $lane]} {
    set gate [$block findInst "g_lane\\\[$lane\\\].u_lane/u_clock_gate/u_icg"]
    if {$gate eq "NULL"} {
      error "lane $lane has no clock gate"
    }
    lassign [inst_center $gate] gate_x gate_y
    set root_x [expr {$gate_x + [dbu 2.0]}]
    set root [new_buffer clock_hook_root_$lane BUFx8_ASAP7_75t_L $root_x $gate_y]
    [$root findITerm A] connect [[$gate findITerm GCLK] getNet]
    set root_net [new_clock_net clock_hook_root_${lane}_clock]
    [$root findITerm Y] connect $root_net
    dict set hook_roots $lane [list $root_net $root_x $gate_y]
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
  set box [$macro getBBox]
  set pin_y [[[lindex $iterms 0] getBBox] yMin]
  if {[[$macro getMaster] getName] eq $point_macro} {
    set x [expr {[$box xMin] - [dbu 3.0]}]
  } else {
    set x [expr {[$box xMax] + [dbu 3.0]}]
  }
  set name [string map {/ _ \\ {} [ {} ] {} . _} [string trimright $wrapper /]]
  set buffer [new_buffer clock_hook_$name BUFx16f_ASAP7_75t_L $x $pin_y]
  set net [new_clock_net clock_hook_${name}_clock]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set hooks $name [dict create buffer $buffer iterms $iterms flops $flops root [dict get $hook_roots $lane] \
    x $x y $pin_y cells {}]
}

proc hook_get {name key} {
  global hooks
  return [dict get $hooks $name $key]
}

proc hook_set {name key value} {
  global hooks
  dict set hooks $name $key $value
}

# Line from the lane's root to the hook buffer, a BUFx16f at the root and then one every
# spacing at most
proc hook_line {name spacing} {
  lassign [hook_get $name root] net x y
  set hook_x [hook_get $name x]
  set hook_y [hook_get $name y]
  set across [expr {abs($hook_x - $x)}]
  set length [expr {$across + abs($hook_y - $y)}]
  set stops [expr {max(1, int(ceil($length / double([dbu $spacing]))))}]
  set source $net
  set cells {}
  for {set stop 0} {$stop < $stops} {incr stop} {
    set along [expr {$stop * $length / $stops}]
    if {$along <= $across} {
      set line_x [expr {$x + ($hook_x > $x ? $along : -$along)}]
      set line_y $y
    } else {
      set line_x $hook_x
      set line_y [expr {$y + ($hook_y > $y ? 1 : -1) * ($along - $across)}]
    }
    set buffer [new_buffer clock_hook_${name}_line_$stop BUFx16f_ASAP7_75t_L $line_x $line_y]
    [$buffer findITerm A] connect $source
    set output [new_clock_net clock_hook_${name}_line_${stop}_clock]
    [$buffer findITerm Y] connect $output
    lappend cells $buffer
    set source $output
  }
  [[hook_get $name buffer] findITerm A] connect $source
  hook_set $name cells $cells
}

proc hook_unline {name} {
  set input [[hook_get $name buffer] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  foreach inst [hook_get $name cells] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  hook_set $name cells {}
}

proc hook_error {name} {
  global macro_lead
  return [expr {[mean_arrival [hook_get $name iterms]] - [mean_arrival [hook_get $name flops]] + $macro_lead}]
}

# Line spacing and hook size
# The hooks' nets are their own, so each trial sets every hook alike, and each hook then keeps
# the trial that brought it nearest its target. A stage fewer on a long line gains more than
# its longer wire costs.
set hook_masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trials {}
foreach spacing {150.0 60.0} {
  foreach name [dict keys $hooks] {
    hook_unline $name
    hook_line $name $spacing
  }
  foreach master $hook_masters {
    foreach name [dict keys $hooks] {
      [hook_get $name buffer] swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach name [dict keys $hooks] {
      dict lappend trials $name [list $spacing $master [hook_error $name]]
    }
  }
}
foreach name [dict keys $hooks] {
  set best [lindex [lsort -real -index 3 [lmap trial [dict get $trials $name] {
    list {*}$trial [expr {abs([lindex $trial 2])}]
  }]] 0]
  lassign $best spacing master
  hook_unline $name
  hook_line $name $spacing
  [hook_get $name buffer] swapMaster [$db findMaster $master]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach name [dict keys $hooks] {
  puts [format "cts: SRAM hook %s at %+.1f ps from its target, %d line buffers, %s" $name [hook_error $name] \
    [llength [hook_get $name cells]] [[[hook_get $name buffer] getMaster] getName]]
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
