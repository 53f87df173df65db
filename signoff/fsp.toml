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
