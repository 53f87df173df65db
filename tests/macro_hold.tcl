# Hold slack at the SRAM macros' inputs and the hold buffers ahead of them, for tests/check_macro_hold.py

source tests/timing_session.tcl

# Slack at each data and control input
foreach macro $macro_names {
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
    set inst [sta::sta_to_db_inst $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {[get_property [get_lib_pins $macro/$port] is_clock]} continue
      puts "hold [get_property $pin slack_min] [$inst getName] $port"
    }
  }
}

# Hold buffers
# repair_timing -hold names its buffers holdN, and the ECO stage its own eco_hold_ROUND_N.
# We follow each macro input back through buffers to the first other cell and list the hold
# buffers on the way.
set total 0
foreach inst [$block getInsts] {
  if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+_[0-9]+)$} [$inst getName]]} {
    incr total
  }
}
puts "hold_buffers_total $total"

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      set source NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set source [$other getInst]
        }
      }
      if {$source eq "NULL" || ![regexp {^(BUF|HB)} [[$source getMaster] getName]]} break
      if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+_[0-9]+)$} [$source getName]]} {
        puts "hold_buffer [$source getName] [$inst getName] [[$iterm getMTerm] getName]"
      }
      set net [[$source findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }
}
puts "session done"
