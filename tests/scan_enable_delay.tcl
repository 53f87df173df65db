# scan_en's insertion delay to its scan flops and clock gates, and their worst slack from it

source tests/timing_session.tcl

# Worst paths from the pin, which also brings the arrivals up to date
set port [get_ports scan_en]
sta::redirect_string_begin
report_checks -from $port -path_delay max -format end -digits 1 -group_path_count 3
set report [sta::redirect_string_end]
puts $report

# Arrival at the pins on the port's own net, to which every enable pin's arrival is referred
set port_rise -1e9
set port_fall -1e9
set port_early_rise 1e9
set port_early_fall 1e9
foreach iterm [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set port_rise [expr {max($port_rise, [get_property $pin arrival_max_rise])}]
  set port_fall [expr {max($port_fall, [get_property $pin arrival_max_fall])}]
  set port_early_rise [expr {min($port_early_rise, [get_property $pin arrival_min_rise])}]
  set port_early_fall [expr {min($port_early_fall, [get_property $pin arrival_min_fall])}]
}
if {$port_rise < -1e8 || $port_fall < -1e8} {
  error "scan_en drives no pin"
}

# Enable pins by kind
set count 0
foreach pin [get_pins -hierarchical */SE] {
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  set kind [expr {[string match ICG* $master] ? "gate" : "flop"}]
  set early [expr {min([get_property $pin arrival_min_rise] - $port_early_rise, [get_property $pin arrival_min_fall] - $port_early_fall)}]
  set late [expr {max([get_property $pin arrival_max_rise] - $port_rise, [get_property $pin arrival_max_fall] - $port_fall)}]
  puts [format "insertion %s %.1f %.1f %s" $kind $early $late [get_full_name $pin]]
  incr count
}
if {!$count} {
  error "no enable pin found"
}
puts "pins $count"

