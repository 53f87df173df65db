# fsp memory BIST mode

set fsp_mode bist

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name tck -period 20000 [get_ports tck]

# BIST runs with scan and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low while the March runs.
set_case_analysis 0 [get_ports scan_en]
# BIST select is high, so every SRAM wrapper takes its address, data and controls from the March controller.
set_case_analysis 1 [get_pins u_bist/u_active_buf/Y]

source constraints/common.sdc
