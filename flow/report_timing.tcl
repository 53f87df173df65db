# fsp timing report of one mode at the slow corner, with the SDC's derates and uncertainty

source flow/setup.tcl
read_stage_input
set mode $::env(FLOW_MODE)
read_mode_sdc $mode
source $platform_dir/setRC.tcl
estimate_parasitics -placement

puts "timing: mode $mode, corner SS, placement parasitics"
report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -format summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1

# Cells by threshold voltage
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
dict for {flavour count} $counts {
  puts [format "timing: %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts "timing: $cells cells without taps, fill and macros"
