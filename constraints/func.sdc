# fsp functional mode

set fsp_mode func

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Scan, the reset bypass and the BIST muxes are timed in their own modes.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in mission operation, so the scan multiplexers are held on their data inputs.
set_case_analysis 0 [get_ports scan_en]
# BIST select, the mux select of every SRAM wrapper, is low outside BIST.
set_case_analysis 0 [get_pins u_bist/u_active_buf/Y]

source constraints/common.sdc
