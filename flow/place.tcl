# fsp design repair and detailed placement
# Scan stitching reads the global placement and comes before this stage.

source flow/setup.tcl
read_stage_input
read_mode_sdc flow
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Tie cells
# Synthesis gives each constant one tie cell. In each lane's linker one tie drives 74 pins across
# the lane, and sign-off read up to 358 ps of slew on that net at SS on the third run's routed
# database, against 320 ps. Each tied pin now gets a tie cell beside it, before repair.
set tie_cells {}
foreach {pattern port} {TIELOx1_ASAP7_75t_* L TIEHIx1_ASAP7_75t_* H} {
  foreach cell [get_lib_cells */$pattern] {
    set name [get_name $cell]
    if {$name ni $tie_cells} {
      lappend tie_cells $name
      repair_tie_fanout [lindex [get_lib_pins */$name/$port] 0]
    }
  }
}

# Test mode's input buffer
# buffer_ports, at global placement, reads the functional SDC and leaves out the input ports that
# it holds constant. scan_en gets its tree below; test_mode gets a buffer here at its pin, where
# buffer_ports puts the others, in front of its six loads in the three reset multiplexers.
set test_mode_pin [lindex [[[ord::get_db_block] findBTerm test_mode] getBPins] 0]
set test_mode_box [$test_mode_pin getBBox]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net test_mode -buffer_name test_mode_input \
  -location [list [ord::dbu_to_microns [$test_mode_box xCenter]] [ord::dbu_to_microns [$test_mode_box yCenter]]]

source flow/scan_enable_tree.tcl

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

write_stage_output
