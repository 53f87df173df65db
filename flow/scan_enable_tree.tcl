# Scan enable distribution tree
# scan_en reaches every scan flop and the lane clock gates, about 20,400 pins, and must settle within
# the 750 ps left of a core period after its 40% input budget. repair_design buffers such a net for
# slew alone, as a chain about 1.4 ns deep, so we build the tree here from the placement: the pins
# are split into compact groups by recursive bisection, each group gets a buffer at its centre, and
# the buffers are grouped again the same way up to the port. The clock gates and the flops of
# apb_clk and tck get trees of their own, straight from the port, because their clocks arrive
# 150 to 250 ps ahead of the core flops' mean, from which the budget counts.

# Group sizes and buffers by level, from the pins up
set scan_enable_sizes {32 10 8 8}
set scan_enable_cells {BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# Split {x y object} triples into groups of at most size, halving across the longer side
proc bisect_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * $size}]
  if {$half >= [llength $points]} {
    set half [expr {[llength $points] / 2}]
  }
  return [concat [bisect_points [lrange $sorted 0 $half-1] $size] \
                 [bisect_points [lrange $sorted $half end] $size]]
}

# Keep a buffer off the macros: move a point inside one to its nearest edge
proc clear_of_macros {x y} {
  global scan_enable_macro_boxes
  foreach box $scan_enable_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

set block [ord::get_db_block]
set scan_enable_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend scan_enable_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The pins hang on the port's net, or on its buffer's where buffer_ports gave it one
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set iterm
}]
if {[llength $port_loads] == 1} {
  foreach iterm [[[lindex $port_loads 0] getInst] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set enable_net [$iterm getNet]
    }
  }
}

# Pins by group: lane clock gates, core_clk flops, and flops of the other clocks
set groups {}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set group gates
  } elseif {[clock_domain [[$inst findITerm CLK] getNet]] eq "core_clk"} {
    set group core
  } else {
    set group other
  }
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
dict for {group points} $groups {
  puts "scan enable tree: [llength $points] $group pins on [$enable_net getName]"
}

# Buffer levels over a group of pins, from the pins up, to one top input
proc build_levels {points name} {
  global scan_enable_sizes scan_enable_cells block
  set level 0
  while {[llength $points] > 1} {
    set last [expr {min($level, [llength $scan_enable_sizes] - 1)}]
    set size [lindex $scan_enable_sizes $last]
    set master [[ord::get_db] findMaster [lindex $scan_enable_cells $last]]
    set parents {}
    set index 0
    foreach group [bisect_points $points $size] {
      set net [odb::dbNet_create $block ${name}_${level}_$index]
      set buffer [odb::dbInst_create $block $master ${name}_${level}_${index}_buf]
      set x 0
      set y 0
      foreach point $group {
        lassign $point px py iterm
        incr x $px
        incr y $py
        $iterm disconnect
        $iterm connect $net
      }
      lassign [clear_of_macros [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend parents [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts "scan enable tree $name: level $level, [llength $parents] [$master getName]"
    set points $parents
    incr level
  }
  return [lindex $points 0 2]
}

foreach {group name} {core scan_enable_tree gates scan_enable_gates other scan_enable_domains} {
  if {![dict exists $groups $group]} continue
  set top [build_levels [dict get $groups $group] $name]
  $top disconnect
  $top connect $enable_net
}
