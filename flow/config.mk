# ORFS settings for the synthesis of fsp; our own OpenROAD stages take the netlist from there

export DESIGN_NAME = fsp
export DESIGN_NICKNAME = fsp
export PLATFORM = asap7

export VERILOG_FILES = $(FLOW_RTL_FILES)
export SDC_FILE = constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Hierarchy
# Every module stays whole, so the lanes are never merged and the floorplan can find them by name.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# Register arrays
# They become flops word by word before synthesis, so that each flop keeps its name in the RTL.
export SYNTH_CANONICALIZE_TCL = flow/synth_memories.tcl

# Mapping
# The first flavour gives the flops and clock buffers. The stock adder map and the ABC pass
# inside synth left 8x8 products far short of 800 MHz, so ABC maps once, with the speed script.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# SRAM macros, black boxes from the kit's views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
