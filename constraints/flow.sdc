# fsp constraints for the implementation flow

set fsp_mode flow

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Scan enable, test mode and the BIST select are left free here, unlike in the four sign-off
# modes, so that repair sees the shift, capture and BIST paths beside the functional ones and
# gives the scan chains their hold buffers.

source constraints/common.sdc

# Scan enable and test mode are held by case analysis in every sign-off mode, so their own paths
# are never timed there. Their nets reach every flop, and repair would otherwise chase them.
set_false_path -from [get_ports {scan_en test_mode}]
