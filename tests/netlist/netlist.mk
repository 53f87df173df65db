# Netlist simulations: scan shift and four-state reset in Icarus, BIST through the TAP in Verilator
# Each target ends with its PASS or FAIL line, and a step that cannot run prints the FAIL line too.

NETLIST ?= build/flow/final.v
SCAN_CHAINS ?= build/flow/scan_chains.json
NETLIST_DIR ?= build/netlist
PYTHON ?= python3
NETLIST_TIMEOUT ?= 1800
NETLIST_SHIFT_ARGS ?=
NETLIST_RESET_ARGS ?=
NETLIST_BIST_ARGS ?=

NETLIST_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_KIT_SEQUENTIAL := $(wildcard $(NETLIST_KIT_CELLS)/asap7sc7p5t_SEQ_*.v)
NETLIST_KIT_COMBINATIONAL := $(filter-out $(NETLIST_KIT_SEQUENTIAL),$(wildcard $(NETLIST_KIT_CELLS)/asap7sc7p5t_*.v))
NETLIST_ICARUS_CELLS := $(NETLIST_DIR)/cells/icarus
NETLIST_VERILATOR_CELLS := $(NETLIST_DIR)/cells/verilator
NETLIST_MACROS := tb/models/fakeram7_2048x39.sv tb/models/fakeram7_64x28.sv tb/models/fakeregfile_128x64.sv
NETLIST_ICARUS = iverilog -g2012 -Wno-timescale -DFSP_NO_WATCH
NETLIST_VERILATOR = verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-SPECIFYIGN -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

# The BIST fault run reads data bit 0 as 0 in lane 2's chain-end table, bit 9 of the BIST register.
# A flat netlist names the macro with slashes, a hierarchical one with dots.
FAULT_BIT ?= 9
FAULT_MACRO ?= $(shell grep -qs 'g_lane\[2\]\.u_lane/u_chain_table' $(NETLIST) && echo 'g_lane[2].u_lane/u_chain_table' \
                 || echo 'g_lane[2].u_lane.u_chain_table')

# Runs a simulation under the time limit and passes it only on a clean exit with a PASS verdict and no FAIL.
# $(1) check, $(2) log, $(3) command
define netlist_judge
timeout $(NETLIST_TIMEOUT) $(3) > $(2) 2>&1; status=$$?; cat $(2); \
if [ $$status -eq 0 ] && grep -q '^PASS' $(2) && ! grep -q '^FAIL' $(2); then echo "PASS $(1)"; \
else echo "FAIL $(1): see $(2), exit status $$status"; exit 1; fi
endef

# $(1) check, $(2) file that must exist
netlist_require = test -f $(2) || { echo "FAIL $(1): $(2) is missing"; exit 1; }

.PHONY: netlist-sims netlist-shift netlist-bist netlist-reset

netlist-sims:
	@status=0; \
	for target in netlist-shift netlist-bist netlist-reset; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS netlist-sims"; else echo "FAIL netlist-sims"; exit 1; fi

# Cell models
# The kit's models, renamed for the LVT and SLVT cells. Flops and latches get a 50 ps clock-to-output
# delay, because the clock tree of a placed netlist has zero delay in simulation, and a flop a few
# buffers further down the tree would otherwise take its neighbour's new value. The gates that feed
# only the timing checks are dropped, which makes the scan shift a third faster.
$(NETLIST_ICARUS_CELLS)/.done: tests/netlist/netlist.mk
	@test -f $(NETLIST_KIT_CELLS)/empty.v || { echo "FAIL netlist cells: no kit models in $(NETLIST_KIT_CELLS)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for file in $(NETLIST_KIT_CELLS)/asap7sc7p5t_*.v $(NETLIST_KIT_CELLS)/empty.v; do \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e '/Additional timing gates/,/^\s*specify/{/^\s*\(and\|or\|not\) (/d}' \
	        -e 's/buf (QN, int_fwire_IQN);/buf #(0.05) (QN, int_fwire_IQN);/' \
	        -e 's/buf (Q, int_fwire_IQ);/buf #(0.05) (Q, int_fwire_IQ);/' \
	        $$file > $(@D)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@grep -q 'buf #(0.05) (QN' $(@D)/asap7sc7p5t_SEQ_*_L.v && ! grep -q 'buf (QN\?, int_fwire' $(@D)/*.v \
	  || { echo "FAIL netlist cells: the flop models did not take their delay"; exit 1; }
	@touch $@

# Verilator takes the kit's combinational models and our two-state sequential ones.
$(NETLIST_VERILATOR_CELLS)/.done: tests/netlist/netlist.mk tests/netlist/verilator_cells.v
	@test -f $(NETLIST_KIT_CELLS)/empty.v || { echo "FAIL netlist cells: no kit models in $(NETLIST_KIT_CELLS)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for file in $(NETLIST_KIT_COMBINATIONAL) $(NETLIST_KIT_CELLS)/empty.v tests/netlist/verilator_cells.v; do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@

# Scan shift
netlist-shift: $(NETLIST_ICARUS_CELLS)/.done
	@$(call netlist_require,netlist-shift,$(NETLIST))
	@$(call netlist_require,netlist-shift,$(SCAN_CHAINS))
	@rm -rf $(NETLIST_DIR)/shift && mkdir -p $(NETLIST_DIR)/shift
	@echo "netlist-shift: $(NETLIST) against $(SCAN_CHAINS)"
	@$(PYTHON) tests/netlist/scan_chain_table.py $(SCAN_CHAINS) $(NETLIST) --out $(NETLIST_DIR)/shift/chain_table.svh \
	  || { echo "FAIL netlist-shift: no chain table"; exit 1; }
	@$(NETLIST_ICARUS) -I $(NETLIST_DIR)/shift -s fsp_netlist_shift -o $(NETLIST_DIR)/shift/sim.vvp \
	  tests/netlist/fsp_netlist_shift.sv tests/netlist/no_fault_pkg.sv $(NETLIST_MACROS) $(NETLIST) \
	  $(NETLIST_ICARUS_CELLS)/*.v > $(NETLIST_DIR)/shift/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(NETLIST_DIR)/shift/compile.log | head -n 20; \
	       echo "FAIL netlist-shift: compile error"; exit 1; }
	@$(call netlist_judge,netlist-shift,$(NETLIST_DIR)/shift/sim.log,vvp -n $(NETLIST_DIR)/shift/sim.vvp $(NETLIST_SHIFT_ARGS))

# BIST through the TAP, once clean and once with a fault in one macro
NETLIST_BIST_SOURCES := rtl/fsp_pkg.sv tb/fsp_tb_pkg.sv tb/fsp_fault_pkg.sv tb/fsp_tb_jtag.sv $(NETLIST_MACROS) \
                        tests/netlist/fsp_netlist_bist.sv

# The Verilator model takes many minutes to build, so it is kept under a key of its inputs.
netlist-bist: $(NETLIST_VERILATOR_CELLS)/.done
	@$(call netlist_require,netlist-bist,$(NETLIST))
	@echo "netlist-bist: $(NETLIST)"
	@key=$$(cat $(NETLIST) $(NETLIST_BIST_SOURCES) $(NETLIST_VERILATOR_CELLS)/*.v tests/netlist/netlist.mk | md5sum | cut -c1-16); \
	model=$(NETLIST_DIR)/bist/model_$$key; \
	if [ ! -x $$model/sim ]; then \
	  rm -rf $(NETLIST_DIR)/bist && mkdir -p $$model; \
	  echo "netlist-bist: building $$model"; \
	  timeout $(NETLIST_TIMEOUT) $(NETLIST_VERILATOR) --top-module fsp_netlist_bist --Mdir $$model -o sim \
	    $(NETLIST_BIST_SOURCES) $(NETLIST) $(NETLIST_VERILATOR_CELLS)/*.v > $(NETLIST_DIR)/bist/build.log 2>&1 \
	    || { grep '%Error' $(NETLIST_DIR)/bist/build.log | head -n 20; tail -n 5 $(NETLIST_DIR)/bist/build.log; \
	         echo "FAIL netlist-bist: model build failed"; exit 1; }; \
	fi; \
	$(call netlist_judge,netlist-bist clean,$(NETLIST_DIR)/bist/clean.log,$$model/sim +verilator+quiet $(NETLIST_BIST_ARGS)); \
	$(call netlist_judge,netlist-bist fault,$(NETLIST_DIR)/bist/fault.log,\
	  $$model/sim +verilator+quiet +fault='$(FAULT_MACRO)' +fault_bit=$(FAULT_BIT) $(NETLIST_BIST_ARGS)); \
	echo "PASS netlist-bist"

# Four-state reset
netlist-reset: $(NETLIST_ICARUS_CELLS)/.done
	@$(call netlist_require,netlist-reset,$(NETLIST))
	@rm -rf $(NETLIST_DIR)/reset && mkdir -p $(NETLIST_DIR)/reset
	@echo "netlist-reset: $(NETLIST)"
	@$(PYTHON) tests/netlist/netlist_probes.py $(NETLIST) --masters 'ICGx\w+' --pin ENA \
	  --out $(NETLIST_DIR)/reset/gate_probes.svh || { echo "FAIL netlist-reset: no clock-gate probes"; exit 1; }
	@$(NETLIST_ICARUS) -I $(NETLIST_DIR)/reset -s fsp_netlist_reset -o $(NETLIST_DIR)/reset/sim.vvp \
	  rtl/fsp_pkg.sv tb/fsp_tb_pkg.sv tests/netlist/fsp_netlist_reset.sv tests/netlist/no_fault_pkg.sv \
	  $(NETLIST_MACROS) $(NETLIST) $(NETLIST_ICARUS_CELLS)/*.v > $(NETLIST_DIR)/reset/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(NETLIST_DIR)/reset/compile.log | head -n 20; \
	       echo "FAIL netlist-reset: compile error"; exit 1; }
	@$(call netlist_judge,netlist-reset,$(NETLIST_DIR)/reset/sim.log,vvp -n $(NETLIST_DIR)/reset/sim.vvp $(NETLIST_RESET_ARGS))
