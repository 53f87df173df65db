# fsp constraints for the implementation flow

set fsp_mode flow

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Scan enable and the BIST select are left free here, unlike in the functional and BIST modes,
# so that repair sees the shift, capture and BIST paths beside the functional ones, gives the
# scan chains their hold buffers and times scan enable at the core period, as capture mode does.

source constraints/common.sdc

# Test mode is left free too, so that repair sees both sides of the three reset multiplexers: the
# reset pins' test-mode paths into the reset trees, under the reset bound above, and the hold paths
# from the pin itself. Sign-off times test_mode only in shift mode, at the 10 ns shift clock, since
# the pin is set before the first shift and held to the last capture (func and bist hold it low,
# capture high). Its own paths get that budget here: the 10,000 ps shift period less the 4,000 ps
# of shift mode's input delay, plus the 500 ps of this SDC's input delay, which the bound counts.
# At the core period repair would size the reset trees for a budget that the pin never has.
set_max_delay [expr {10000 - 0.4 * 10000 + 0.4 * $core_period}] -from [get_ports test_mode]
