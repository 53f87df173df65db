# fsp constraints for the implementation flow

set fsp_mode flow

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Scan enable and the BIST select are left free here, unlike in the functional and BIST modes,
# so that repair sees the shift, capture and BIST paths beside the functional ones, gives the
# scan chains their hold buffers and times scan enable at the core period, as capture mode does.

# Test mode is held low here. Its paths run through the two reset multiplexers into the reset
# trees and are timed in shift mode at the 10 ns shift clock, since the pin is set before the first
# shift and stays high through capture; at the core period repair would size those trees for a
# budget that the pin never has.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
