# fsp scan shift mode

set fsp_mode shift

# The tester drives core_clk and apb_clk from one 100 MHz clock, so the two are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Test mode bypasses the reset synchronizers and opens the lane clock gates.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
