# fsp scan capture mode

set fsp_mode capture

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Test mode bypasses the reset synchronizers, so the resets come from the tester.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is left free: it falls after the last shift pulse and must have settled at every SE
# pin and lane clock gate by the first capture pulse, so its paths are timed here at the core period.

source constraints/common.sdc
