# fsp final database and netlist, read back from the final DEF
# The routed database carries the router's guides and pin access, and the tables of every wire
# that the ECO removed: 588 MB against 376 MB for the same layout read from its DEF. Sign-off
# runs its timing sessions side by side only while their estimated memory, which follows the
# database's size, fits the machine. The GDS is streamed from the same DEF.

source flow/setup.tcl
read_kit
set flow_dir [file dirname $::env(FLOW_OUTPUT)]
read_def $flow_dir/final.def

set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
set counts "instances [llength [$block getInsts]] nets [llength [$block getNets]] wired $wired\
  pins [llength [$block getBTerms]]"
set file [open $flow_dir/final_counts.txt]
set written [string trim [read $file]]
close $file
if {$counts ne $written} {
  error "final_db: the DEF reads back as '$counts', written as '$written'"
}
puts "final_db: $counts, as written"
check_placement
check_supplies

write_stage_output
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $flow_dir/final.v
