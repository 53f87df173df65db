# Kit views at the slow and the fast corner, for the stages from the clock tree on
# The SRAM views are typical only and serve both corners, with their 10% derate.

source flow/setup.tcl

proc read_kit_corners {} {
  global platform_dir macro_names
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach {corner process} {slow SS fast FF} {
    foreach flavour {LVT RVT SLVT} {
      # The release dates are the platform's own choice; the kit has a second, newer
      # SIMPLE library at FF that the platform does not use.
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${release}.lib*]
        if {[llength $files] != 1} {
          error "expected one $group $flavour library at $process, found [llength $files]"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach macro $macro_names {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

proc read_stage_input_corners {} {
  read_kit_corners
  read_db $::env(FLOW_INPUT)
}

# A stage after the tree: both corners, the flow's SDC read with the tree built, so that port
# budgets count from the mean clock arrival, and propagated clocks
proc read_stage_after_tree {} {
  read_stage_input_corners
  set ::clock_tree_built 1
  read_mode_sdc flow
  set_propagated_clock [all_clocks]
  set_dont_use $::dont_use_cells
}

# Parasitics before routing
# Clock nets are routed on M5 and above, whose resistance is well under the platform's
# average clock value.
proc estimate_placed_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Worst slack of each corner, in ps
proc report_corner_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Clock arrival in ps at the first corner, midway between early and late, as the port
# budgets measure it
proc clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $times]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[lindex [dict values [lindex [dict values $times] 0]] 0] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock arrivals of each clock, and each SRAM clock pin
proc report_clock_arrivals {label} {
  sta::worst_slack_cmd max
  foreach clock {core_clk apb_clk tck} {
    set arrivals {}
    foreach pin [get_pins */CLK] {
      set clocks [lmap object [get_property $pin clocks] {get_property $object name}]
      if {$clocks eq [list $clock]} {
        lappend arrivals [clock_arrival $pin]
      }
    }
    if {[llength $arrivals]} {
      puts [format "%s: %s %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps" $label $clock [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk wclk rclk} {
      if {[$inst findITerm $pin_name] ne "NULL"} {
        set pin [get_pins "[$inst getName]/$pin_name"]
        puts [format "%s: %s/%s at %.1f ps" $label [$inst getName] $pin_name [clock_arrival $pin]]
      }
    }
  }
}
