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
# Each timing-driven step runs a full design repair, about 20 minutes at this size, so we take one.
global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow $timing_reweight_overflow
global_connect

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
