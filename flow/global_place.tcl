# fsp global placement, timing driven, with the checks that CI holds the flow to

source flow/setup.tcl
read_stage_input
read_mode_sdc func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Mask-port flops
# Each mask input reaches its flop through at most a buffer or inverter, and mask_ready leaves a
# flop the same way. We fix these flops in the row of their pin, within reach of the west edge,
# so that neither the placer nor scan stitching can pull them toward the lanes.
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc other_net {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return [$iterm getNet]
    }
  }
  return $net
}

set port_flops {}
foreach bterm [$block getBTerms] {
  if {![string match mask_* [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set nets [list $port_net]
  foreach iterm [$port_net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      lappend nets [other_net [$iterm getInst] $port_net]
    }
  }
  set found 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] in {D QN}} {
        dict set port_flops [$inst getName] [list $inst $bterm]
        set found 1
      }
    }
  }
  if {!$found} {
    puts "global_place: warning, port [$bterm getName] reaches no flop directly"
  }
}
puts "global_place: [dict size $port_flops] mask-port flops"

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return NULL
}

proc free_at {occupied x y width} {
  foreach {left bottom right} $occupied {
    if {$bottom == $y && $left < $x + $width && $x < $right} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set die [$block getDieArea]
set reach [expr {[$die xMin] + [dbu $port_flop_reach]}]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [$box xMin] < $reach} {
    lappend occupied [$box xMin] [$box yMin] [$box xMax]
  }
}
set row_height [dbu 0.27]
set site_width [dbu 0.054]
dict for {name entry} $port_flops {
  lassign $entry flop bterm
  set pin_y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
  set width [[$flop getMaster] getWidth]
  set x [expr {$reach - $width - [dbu 1.0]}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set base [expr {[$core yMin] + round(double($pin_y - [$core yMin] - $row_height / 2) / $row_height) * $row_height}]
  set placed 0
  foreach shift {0 1 -1 2 -2 3 -3} {
    set y [expr {$base + $shift * $row_height}]
    set row [row_at $y]
    if {$row ne "NULL" && [free_at $occupied $x $y $width]} {
      $flop setOrient [$row getOrient]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend occupied $x $y [expr {$x + $width}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no free site near the pin of [$flop getName]"
  }
}

buffer_ports
global_connect

# Placement regions
# Each lane is placed in the column between its own macros, above the control band, and the
# egress in the strip beside the poly_* pins, with those ports' buffers. The regions serve
# global placement only and are removed before legalization, since clock and repair buffers
# join no group and the legalizer would push them out of the lane or strip they serve.
set lane_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set lane [lane_of $inst]
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  if {[dict exists $lane_spans $lane]} {
    lassign [dict get $lane_spans $lane] other_left other_right
    set left [expr {min($left, $other_left)}]
    set right [expr {max($right, $other_right)}]
  }
  dict set lane_spans $lane [list $left $right]
}
set lane_floor [expr {[$core yMin] + [dbu $lane_region_floor]}]
dict for {lane span} $lane_spans {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [lindex $span 0] $lane_floor [lindex $span 1] [$core yMax]
  odb::dbGroup_create $region lane_$lane
}
# A lane's macros join its group, or the placer would not see them as obstacles to its cells.
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    [$block findGroup lane_$lane] addInst $inst
  }
}

set egress_ports {}
set pin_bottom [$core yMax]
set pin_top [$core yMin]
foreach bterm [$block getBTerms] {
  if {![string match poly_* [$bterm getName]]} continue
  lappend egress_ports $bterm
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
  set pin_top [expr {max($pin_top, [$box yMax])}]
}
set region [odb::dbRegion_create $block egress]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - [dbu $egress_width]}] [expr {max($pin_bottom, [$core yMin])}] \
  [$core xMax] [expr {min($pin_top, [$core yMax])}]
set egress_group [odb::dbGroup_create $region egress]
foreach inst [$block getInsts] {
  if {[string match u_egress/* [$inst getName]]} {
    $egress_group addInst $inst
  }
}
foreach bterm $egress_ports {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      $egress_group addInst [$iterm getInst]
    }
  }
}

foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members [llength [[lindex [$region getGroups] 0] getInsts]]
  puts [format "global_place: region %s, %d instances, x %.3f to %.3f um, y %.3f to %.3f um" [$region getName] \
    $members [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# The placer counts every placement blockage against each region's area, so the macro halos'
# blockages made GPL-0301 (576% in a lane's column). They are lifted while it runs. The rows cut
# around the halos still keep legalized cells out.
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos $blockage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {blockage box} $halos {
  odb::dbBlockage_destroy $blockage
}

# Each timing-driven step runs a full design repair, about 20 minutes at this size, so we take one.
global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow $timing_reweight_overflow
global_connect

foreach {blockage box} $halos {
  odb::dbBlockage_create $block {*}$box
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The region keeps the port flops in reach through later legalization. It is made only now,
# since the placer fails on a region whose members are all fixed. The legalizer keeps every
# other cell out of a region, so the region is only the flops' own column: one that spanned the
# whole reach pushed the strip's logic east of it, to 97% in the next 10 um, and the router's
# markers gathered there (runs/route-second.rst).
set column_left [$core xMax]
foreach entry [dict values $port_flops] {
  set column_left [expr {min($column_left, [[[lindex $entry 0] getBBox] xMin])}]
}
set region [odb::dbRegion_create $block mask_port_flops]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $column_left [$core yMin] $reach [$core yMax]
puts "global_place: port-flop column from [format %.3f [um $column_left]] to [format %.3f [um $reach]] um"
set group [odb::dbGroup_create $region mask_port_flops]
dict for {name entry} $port_flops {
  $group addInst [lindex $entry 0]
}
estimate_parasitics -placement
write_stage_output

# Every endpoint constrained, the macros legal and every supply pin on its net
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic"
}
check_macros
check_supplies 0
