# fsp filler, then the final database, DEF and netlist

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
check_supplies

set flow_dir [file dirname $::env(FLOW_OUTPUT)]
write_stage_output
write_def $flow_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $flow_dir/final.v
