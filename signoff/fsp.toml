# Sign-off configuration of the flat block fsp
include = ["signoff/fsp.limits.toml", "signoff/fsp.power.toml", "signoff/fsp.coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Macros
# The Liberty copies are the kit's views with their power groups removed by flow/macro_lib.py, so
# that the specification's SRAM power estimates alone stand for the macros.

[[macro]]
name = "fakeram7_2048x39"
lib = "build/views/lib/fakeram7_2048x39.lib"
model = ["tb/fsp_fault_pkg.sv", "tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/views/lib/fakeregfile_128x64.lib"
model = ["tb/fsp_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lib = "build/views/lib/fakeram7_64x28.lib"
model = ["tb/fsp_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]

# Scan, added after synthesis

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# Structure of the final netlist

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock domain to another"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are word aligned, so the byte address bits are not decoded, and the block gives every protection type the same access"

# Clock-domain crossings

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["shift"]
reason = "test_mode is raised before the first shift pulse and held high to the last capture, so it never changes while a register of any domain samples it; shift mode leaves it free only so that its settling is timed against the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_valid", "u_apb_regs.u_config_acknowledge.ack", "u_apb_regs.u_config_request.req", "u_apb_regs.u_status_acknowledge.ack", "u_apb_regs.u_status_request.req", "u_tap.start"]
reason = "request, acknowledge and configured levels of the four-phase handshakes, and the BIST start, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done"]
gated_by = ["u_tap.state"]
reason = "BIST done into a two-flop synchronizer on tck, which the TAP's Test-Logic-Reset state and its own synchronized core reset clear"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_held"]
to = ["u_apb_regs.config_word"]
reason = "configuration word without reset, loaded only as a transfer starts once the last acknowledge has drained, so it holds while the request is high and the core takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_held"]
to = ["u_apb_regs.busy_field", "u_apb_regs.status_copy"]
reason = "status word without reset, loaded only on a synchronized request while the acknowledge is low, so it holds while the APB side takes it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_chain_table.bist_fail", "g_lane[*].u_lane.u_point_memory.bist_fail", "g_lane[*].u_lane.u_split_stack.bist_fail"]
to = ["u_tap.bist_shift"]
reason = "sticky BIST fail flags, static once BIST is done until a core reset or the next run, captured only while the synchronized done is high; the TAP's own synchronizer of the core reset masks done from the reset's assertion, ahead of the flags' clear"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, asserted at once and released through a reset synchronizer on each clock that they reset, the core reset also on tck for the TAP"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives each domain's reset directly and synchronously"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset of IEEE 1149.1, asynchronous by the standard; BIST sees it only through the synchronized start, which it clears"
