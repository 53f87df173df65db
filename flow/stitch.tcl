# fsp scan chain stitching, after global placement
# The scan flops are cut into sixteen regions of equal count by recursive bisection of the
# global placement, and each region becomes one chain. Inside a region the flops go domain by
# domain, each domain in a column serpentine, so a chain changes domain only a few times and
# only there needs a lockup latch. The chain definition is written from the database at the end.

source flow/setup.tcl
read_stage_input

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

set flops {}
set domain_counts {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_domain $clock_net]
  set box [$inst getBBox]
  lappend flops [list $inst $domain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr domain_counts $domain
}
set flop_count [llength $flops]
puts "stitch: $flop_count scan flops, by domain: $domain_counts"

# Regions of equal count
# Each split cuts the longer side of the set's bounding box, so regions stay compact. Lengths
# then differ by one flop at most.
proc bisect {flops chains} {
  if {$chains == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 2}]
  set ys [lmap flop $flops {lindex $flop 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 2 : 3}]
  set sorted [lsort -integer -index $axis $flops]
  set low_chains [expr {$chains / 2}]
  set split [expr {([llength $flops] * $low_chains + $chains / 2) / $chains}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$split - 1}]] $low_chains] \
    [bisect [lrange $sorted $split end] [expr {$chains - $low_chains}]]]
}

# Column serpentine
# An even column count starts and ends the walk at the bottom of the region, next to the
# scan pins on the south edge.
proc serpentine {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 2}]
  set ys [lmap flop $flops {lindex $flop 3}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(2, 2 * round(sqrt($count * double($width) / $height / 3.0) / 2.0))}]
  set members [dict create]
  foreach flop $flops {
    set column [expr {min($columns - 1, int(($columns * double([lindex $flop 2] - $left)) / $width))}]
    dict lappend members $column $flop
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $members $column]} continue
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 3 [dict get $members $column]]
  }
  return $order
}

proc is_first_stage {flop} {
  return [string match *first_stage* [[lindex $flop 0] getName]]
}

set regions [bisect $flops $chain_count]
set region_order {}
set index 0
foreach region $regions {
  set xs [lmap flop $region {lindex $flop 2}]
  lappend region_order [list $index [expr {[tcl::mathfunc::min {*}$xs]}]]
  incr index
}

# Chains take regions from west to east, as the scan pins run along the south edge.
# Inside a chain the core domain comes first, then the other domains, and the chain ends on a
# core flop again. The scan ports are timed against core_clk, and in shift mode the crossings
# between tck and core_clk keep their one-period bound, so a tck flop may sit next to neither
# port. Nor may a chain end on a synchronizer's first stage, whose output may be metastable.
set chains {}
foreach entry [lsort -integer -index 1 $region_order] {
  set region [lindex $regions [lindex $entry 0]]
  set ordered [serpentine [lsearch -all -inline -index 1 -exact $region core_clk]]
  foreach domain [lsort [dict keys $domain_counts]] {
    if {$domain eq "core_clk"} continue
    lappend ordered {*}[serpentine [lsearch -all -inline -index 1 -exact $region $domain]]
  }
  set position [expr {[llength $ordered] - 1}]
  while {$position >= 0 && ([lindex $ordered $position 1] ne "core_clk" || [is_first_stage [lindex $ordered $position]])} {
    incr position -1
  }
  if {$position < 0} {
    error "chain [llength $chains] has no core flop to end on"
  }
  set ordered [concat [lreplace $ordered $position $position] [list [lindex $ordered $position]]]
  if {[lindex $ordered 0 1] ne "core_clk"} {
    error "chain [llength $chains] does not start on a core flop"
  }

  # A first stage that ends a domain's section would drive the lockup latch beside its own
  # second stage, so it changes places with the nearest flop of its section that is no first stage.
  for {set index 0} {$index < [llength $ordered] - 1} {incr index} {
    set flop [lindex $ordered $index]
    if {![is_first_stage $flop] || [lindex $ordered $index+1 1] eq [lindex $flop 1]} continue
    set other [expr {$index - 1}]
    while {$other >= 0 && [lindex $ordered $other 1] eq [lindex $flop 1] && [is_first_stage [lindex $ordered $other]]} {
      incr other -1
    }
    if {$other < 0 || [lindex $ordered $other 1] ne [lindex $flop 1]} {
      error "chain [llength $chains]: [[lindex $flop 0] getName] ends its section and has no flop to change places with"
    }
    set ordered [lreplace $ordered $other $index $flop {*}[lrange $ordered $other+1 $index-1] [lindex $ordered $other]]
  }
  lappend chains $ordered
}

# Scan input and output buffers
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [dbu 1.0]}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

set lockups 0
set tie_nets {}
set definition {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }

  set in_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  place_near $in_buffer {*}[port_location [$in_port getName]]

  set previous_domain ""
  set previous_flop NULL
  set cells {}
  foreach flop [lindex $chains $chain] {
    lassign $flop inst domain x y
    # Lockup latch
    # It is clocked by the launching flop's clock and opens while that clock is low, so the
    # bit it passes on holds for half a cycle after the launching edge.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      incr lockups
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "[$latch getName]_q"]
      [$latch findITerm Q] connect $previous
      set box [$previous_flop getBBox]
      place_near $latch [$box xMin] [$box yMin]
      lappend cells [list [$latch getName] [[$latch getMaster] getName] $previous_domain lockup Q]
    }
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $inst QN]
    set previous_domain $domain
    set previous_flop $inst
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $domain flop QN]
  }

  # The scan output's port buffer was tied low until now.
  set out_driver [driver_of [$out_port getNet]]
  if {$out_driver eq "NULL" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by its port buffer"
  }
  set out_input [[$out_driver getInst] findITerm A]
  set tie_net [$out_input getNet]
  if {$tie_net ne "NULL"} {
    dict set tie_nets [$tie_net getName] $tie_net
  }
  $out_input disconnect
  $out_input connect $previous

  lappend definition [list $chain $cells]
}

# Tie cells that only held the scan outputs low
set removed 0
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}
global_connect
puts "stitch: $chain_count chains, $lockups lockup latches, $removed tie cells removed"

# Balance and domains, as stitched
set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "stitch: chain lengths $lengths"
if {$spread > 2} {
  error "chain lengths differ by $spread flops"
}

# Chain definition
# Written in shift order, as JSON for our own scripts and as a DEF SCANCHAINS section for
# hand-off.
set flow_dir [file dirname $::env(FLOW_OUTPUT)]
set json [open $flow_dir/scan_chains.json w]
puts $json "{\"generator\": \"flow/stitch.tcl\", \"chains\": \["
set def [open $flow_dir/scan_chains.def w]
puts $def "# Scan chains of fsp, written by flow/stitch.tcl"
puts $def "SCANCHAINS $chain_count ;"
foreach entry $definition {
  lassign $entry chain cells
  set flop_total [llength [lsearch -all -index 3 -exact $cells flop]]
  set items {}
  foreach cell $cells {
    lassign $cell name master domain kind output
    lappend items [format {{"instance": "%s", "master": "%s", "clock": "%s", "kind": "%s", "output": "%s"}} \
      [string map {\\ \\\\ \" \\\"} $name] $master $domain $kind $output]
  }
  set separator [expr {$chain < $chain_count - 1 ? "," : ""}]
  set head [format {"index": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "cells": } \
    $chain $chain $chain $flop_total]
  puts $json "  \{$head\["
  puts $json "    [join $items ",\n    "]\]\}$separator"
  puts $def "- chain$chain"
  puts $def "  + START PIN scan_in\[$chain\]"
  puts -nonewline $def "  + ORDERED"
  foreach cell $cells {
    lassign $cell name master domain kind output
    set input [expr {$kind eq "lockup" ? "D" : "SI"}]
    puts -nonewline $def "\n    $name ( IN $input ) ( OUT $output )"
  }
  puts $def "\n  + STOP PIN scan_out\[$chain\] ;"
}
puts $json "\]\}"
close $json
puts $def "END SCANCHAINS"
close $def

check_supplies 0
write_stage_output
write_verilog $flow_dir/stitch.v
