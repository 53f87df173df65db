# fsp filler, then the final DEF, database and netlist

source flow/setup.tcl
read_stage_input

# Plain filler only: decap cells placed after routing can break spacing to the wires. Each
# flavour needs fillers of its own implant.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement -verbose
# The grid is checked on the database read back from the DEF (flow/final_db.tcl).
check_supplies 0

set flow_dir [file dirname $::env(FLOW_OUTPUT)]
write_def $flow_dir/final.def

# Counts for the database that is read back from the DEF
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
set counts [open $flow_dir/final_counts.txt w]
puts $counts "instances [llength [$block getInsts]] nets [llength [$block getNets]] wired $wired\
  pins [llength [$block getBTerms]]"
close $counts
