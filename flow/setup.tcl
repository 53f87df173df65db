# Session setup common to the OpenROAD stages of fsp

source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_names [list $point_macro $ends_macro $stack_macro]
set_thread_count 8

# Kit views at the slow corner
proc read_kit {} {
  global platform_dir macro_names
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
      if {[llength $files] != 1} {
        error "expected one $group $flavour library at SS, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $macro_names {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

proc read_stage_input {} {
  read_kit
  set input $::env(FLOW_INPUT)
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design fsp
  }
}

# Mode constraints, read strictly
# A query that matches nothing only warns in OpenSTA, so every warning raised while the
# SDC is read stops the stage instead.
proc read_mode_sdc {mode} {
  global sdc_warnings
  set sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set status [catch {read_sdc constraints/$mode.sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$status} {
    error "constraints/$mode.sdc: $result"
  }
  if {[llength $sdc_warnings]} {
    error "constraints/$mode.sdc: [llength $sdc_warnings] warnings: [join $sdc_warnings {; }]"
  }
}

proc write_stage_output {} {
  write_db $::env(FLOW_OUTPUT)
}

# Scan twin of a plain flop, or "" for a cell that has none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc lane_of {inst} {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    error "[$inst getName] belongs to no lane"
  }
  return $lane
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every supply pin on a net of its kind, and with the grid, every cell on the rails
# Before legalization cells sit off their rows, so the stages ahead of it check nets alone.
proc check_supplies {{grid 1}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$unconnected < 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Macros placed, inside the core, apart, in their orientation, and with pins on tracks
proc check_macros {} {
  global point_macro point_orientation side_orientation
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set errors {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    set expected [expr {$master eq $point_macro ? $point_orientation : $side_orientation}]
    if {[$inst getOrient] ne $expected} {
      lappend errors "$name is in [$inst getOrient], not $expected"
    }
    if {[$box yMin] % [dbu 0.048]} {
      lappend errors "$name has its pins off the M4 tracks"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend errors "the design has no macros"
  }
  if {[llength $errors]} {
    error "illegal macros: [join $errors {; }]"
  }
}

# Clock domain of a register's clock net
# We follow the net back through buffers and clock gates to a clock port. An odd number of
# inversions on the way makes a domain of its own, which must not share a chain position with
# the rising-edge flops.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_domain {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]_inverted" : [$bterm getName]}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^ICG} {set input CLK}
      {^(BUF|HB)} {set input A}
      {^(INV|CKINV)} {set input A; set inverted [expr {!$inverted}]}
      default {error "clock net [$net getName] is driven by $master"}
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "clock path too deep"
}
