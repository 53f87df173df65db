# fsp constraints common to every mode, read after the mode's clocks and case analysis

set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]
set tck_period [get_property [get_clocks tck] period]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64 */fakeram7_64x28}]
# Late side of the SRAM derate, for the same reason.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64 */fakeram7_64x28}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set tck_outside [at_mean_arrival tck]

# Mask port, core_clk
set mask_inputs [get_ports {mask_valid mask_labels[*] mask_camera[*] mask_sof mask_eor}]
set_input_delay {*}$core_outside -max 815 $mask_inputs
set_input_delay {*}$core_outside -min 0 $mask_inputs
set_output_delay {*}$core_outside -max 815 [get_ports mask_ready]
set_output_delay {*}$core_outside -min 0 [get_ports mask_ready]

# Polygon stream, core_clk
set poly_outputs [get_ports {poly_tvalid poly_tdata[*] poly_tlast}]
set_input_delay {*}$core_outside -max 500 [get_ports poly_tready]
set_input_delay {*}$core_outside -min 0 [get_ports poly_tready]
set_output_delay {*}$core_outside -max 560 $poly_outputs
set_output_delay {*}$core_outside -min 0 $poly_outputs

# Scan and test pins, core_clk
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# APB, apb_clk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# JTAG, tck
set_input_delay {*}$tck_outside -max [expr {0.4 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max [expr {0.4 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set_input_delay {*}$tck_outside 0 [get_ports trst_n]
set reset_inputs [get_ports {core_rst_n apb_rst_n trst_n}]
# The resets are asynchronous inputs that assert at once and release through synchronizers, so we bound them to one core period.
set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
# Their hold and removal checks against the input clock mean nothing for an asynchronous input.
set_false_path -hold -from $reset_inputs

# Crossings between core_clk and tck
# In shift mode both come from the tester clock, so the scan hops between them keep full checks there.
if {$fsp_mode ne "shift"} {
  # The BIST start is a level that crosses into core_clk through a two-flop synchronizer, so we bound it to one core period.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
  # The start synchronizer's first flop has no hold relation to tck.
  set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
  # BIST done crosses into tck through a synchronizer, and the fail flags are read only once done has been seen there, so we bound them to one core period.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
  # The done synchronizer and the fail flags have no hold relation to core_clk.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
}

# Crossings between core_clk and apb_clk
# In shift mode the two clocks come from one tester clock, so the scan hops between them keep full setup and hold checks there.
if {$fsp_mode ne "shift"} {
  # The configuration word is held under a four-phase handshake and its request crosses through a synchronizer, so we bound the crossing to one core period.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
  # The configuration word and its request have no hold relation to apb_clk.
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
  # Status and the acknowledge return the same way, so they get the same bound.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
  # Status and the acknowledge have no hold relation to core_clk.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
  # Scan enable, a core_clk input, also reaches the scan flops of apb_clk and tck. There it keeps
  # one core period with the clock latency of both ends, as at the core flops, instead of the
  # crossing bound, which leaves out the capturing clock's latency but not that of the mean
  # arrival from which scan_en's budget counts.
  set_max_delay $core_period -from [get_ports scan_en] -to [get_clocks {apb_clk tck}]
}
