# fsp scan shift mode

set fsp_mode shift

# The tester drives core_clk, apb_clk and tck from one 100 MHz clock, so the three are timed
# together. tck shifts as well, because the TAP's two synchronizers are scan flops.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name tck -period 10000 [get_ports tck]

# Test mode and scan enable are left free, so that their paths are timed at the shift clock.

source constraints/common.sdc

# Functional inputs across the clock crossings
# Scan enable holds every scan flop on its SI input for the whole of shift, so a functional D input
# that crosses from another clock is never captured in this mode, and its hold check against that
# clock has no meaning here. The D inputs of the scan flops in each domain are named one by one;
# the scan hops between the clocks, and every flop without a scan input, keep their full checks.
proc shift_scan_data_pins {clock} {
  set pins {}
  foreach flop [all_registers -clock $clock -edge_triggered -cells] {
    if {[string match SDF* [get_property $flop ref_name]]} {
      foreach pin [get_pins -of_objects $flop -filter "lib_pin_name == D"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}
foreach to_clock {core_clk apb_clk tck} {
  set scan_data [shift_scan_data_pins $to_clock]
  if {![llength $scan_data]} continue
  foreach from_clock {core_clk apb_clk tck} {
    if {$from_clock eq $to_clock} continue
    # A D input that SI replaces for the whole of shift has no hold relation to the other clock.
    set_false_path -hold -from [get_clocks $from_clock] -to $scan_data
  }
}
