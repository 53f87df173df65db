# SRAM Liberty without power, for sign-off's power and drop checks

MACRO_LIB_DIR := build/views/lib
MACRO_LIB_NAMES := fakeram7_2048x39 fakeregfile_128x64 fakeram7_64x28
MACRO_LIBS := $(foreach name,$(MACRO_LIB_NAMES),$(MACRO_LIB_DIR)/$(name).lib)

.PHONY: macro-libs
macro-libs: $(MACRO_LIBS)

$(MACRO_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_lib.py
	python3 flow/macro_lib.py $(MACRO_LIB_DIR) $<
