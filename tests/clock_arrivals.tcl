# Clock arrival at every core_clk register clock pin, and the mask-port flops, for tests/check_clocks.py

source tests/timing_session.tcl

# Arrivals
# Each is printed early and late, from which the check takes the midpoint, so the derates cancel.
proc print_arrival {kind pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set pin_name [[[sta::sta_to_db_pin $pin] getMTerm] getName]
  puts "arrival $kind [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [$inst getName] $pin_name"
}

foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    print_arrival flop $pin
  } elseif {[regexp {^DLL} [$master getName]]} {
    print_arrival latch $pin
  } else {
    print_arrival other $pin
  }
}

# The two-port macro's write clock has no register behind it in Liberty, so the macros' clock
# pins are taken from their cells.
foreach macro $macro_names {
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property [get_lib_pins $macro/[get_property $pin lib_pin_name]] is_clock]} {
        print_arrival macro $pin
      }
    }
  }
}

# Pin flops of each macro
# The scan flops of the macro's wrapper, the set that the clock tree stage hangs the hook against
set wrappers {}
foreach macro $macro_names {
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[string last / $name] < 0} {
      error "macro $name sits in no wrapper"
    }
    puts "macro_cell $name"
    dict set wrappers $name [string range $name 0 [string last / $name]]
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict for {name wrapper} $wrappers {
    if {[string first $wrapper [$inst getName]] == 0} {
      puts "pin_flop $name [$inst getName]"
    }
  }
}

# Mask-port flops
# Those whose D pin a mask input reaches, or whose output drives mask_ready, through buffers
# and inverters only.
proc through_buffers {net direction} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} continue
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach other [$inst getITerms] {
          set next [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$next && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] in {D QN}} {
        lappend found $inst
      }
    }
  }
  return $found
}

foreach bterm [$block getBTerms] {
  if {![string match mask_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach flop [through_buffers [$bterm getNet] $direction] {
    puts "port_flop [$flop getName] [$bterm getName]"
  }
}
set group [$block findGroup mask_port_flops]
puts "port_group [expr {$group eq "NULL" ? 0 : [llength [$group getInsts]]}]"
puts "session done"
