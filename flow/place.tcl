# fsp design repair and detailed placement
# Scan stitching reads the global placement and comes before this stage.

source flow/setup.tcl
read_stage_input
read_mode_sdc flow
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

write_stage_output
