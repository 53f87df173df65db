# fsp hand-off views: GDS, netlist, abstract, late and early Liberty and SPEF at SS and FF, mode constraints and scan chains
# Each timing view comes from a session with one corner loaded, since with several the fast view
# takes the slow corner's clock-to-output. `make handoff` starts from an empty folder and writes the
# views HANDOFF_JOBS sessions at a time.

HANDOFF_ODB ?= build/flow/final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_ODB)).gds
HANDOFF_CHAINS ?= build/flow/scan_chains
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 4
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift capture bist
HANDOFF_RUN = env HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
              openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,fsp.gds fsp.v fsp.lef \
                   $(foreach corner,ss ff,fsp_$(corner).lib fsp_$(corner)_min.lib fsp_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),constraints/fsp_$(mode).sdc) scan_chains.json scan_chains.def)
HANDOFF_TIMING_INPUTS := $(HANDOFF_ODB) flow/handoff_timing.tcl flow/setup.tcl flow/settings.tcl $(FLOW_SDC)
upper = $(subst s,S,$(subst f,F,$(1)))

.PHONY: handoff handoff-views handoff-check handoff-check-sessions

handoff: $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_CHAINS).json $(HANDOFF_CHAINS).def
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views

handoff-views: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/fsp.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.%: $(HANDOFF_CHAINS).%
	mkdir -p $(@D)
	cp $< $@

# Netlist and abstract
$(HANDOFF_DIR)/fsp.v $(HANDOFF_DIR)/fsp.lef &: $(HANDOFF_ODB) flow/handoff_layout.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	set -o pipefail; $(HANDOFF_RUN) flow/handoff_layout.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/layout.log \
	  || { rm -f $(HANDOFF_DIR)/fsp.v $(HANDOFF_DIR)/fsp.lef; exit 1; }

# Parasitics of one corner
$(HANDOFF_DIR)/fsp_%.spef: $(HANDOFF_TIMING_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	set -o pipefail; env HANDOFF_CORNER=$(call upper,$*) HANDOFF_VIEW=parasitics $(HANDOFF_RUN) flow/handoff_timing.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/parasitics_$(call upper,$*).log || { rm -f $@; exit 1; }

# Late and early Liberty models of one corner, from the corner's parasitics
$(HANDOFF_DIR)/fsp_%.lib $(HANDOFF_DIR)/fsp_%_min.lib: $(HANDOFF_DIR)/fsp_%.spef $(HANDOFF_TIMING_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	set -o pipefail; env HANDOFF_CORNER=$(call upper,$*) HANDOFF_VIEW=liberty $(HANDOFF_RUN) flow/handoff_timing.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/liberty_$(call upper,$*).log || { rm -f $(HANDOFF_DIR)/fsp_$*.lib $(HANDOFF_DIR)/fsp_$*_min.lib; exit 1; }

# Mode constraints, written in a session with the slow corner's parasitics
$(HANDOFF_DIR)/constraints/fsp_%.sdc: $(HANDOFF_DIR)/fsp_ss.spef $(HANDOFF_TIMING_INPUTS)
	mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/logs
	set -o pipefail; env HANDOFF_CORNER=SS HANDOFF_VIEW=sdc HANDOFF_MODE=$* $(HANDOFF_RUN) flow/handoff_timing.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/sdc_$*.log || { rm -f $@; exit 1; }

# Read-back of the views
# OpenSTA reads the netlist, parasitics, Liberty and constraints as chip integration would, one
# corner or mode a session; KLayout's Python then holds the abstract to the GDS and judges the
# figures. A session that fails leaves no report, and the judgement fails on the missing report.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/flat_$(corner).txt $(HANDOFF_CHECK_DIR)/model_$(corner).txt) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/constraints_$(mode).txt)
HANDOFF_STA = env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REPORT=$@ sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

handoff-check:
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	-$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-check-sessions
	$(KLAYOUT_PYTHON) flow/handoff_check.py $(HANDOFF_DIR) --platform $(PLATFORM_DIR) | tee $(HANDOFF_CHECK_DIR)/verdict.txt; \
	  exit $${PIPESTATUS[0]}

handoff-check-sessions: $(HANDOFF_REPORTS)

$(HANDOFF_CHECK_DIR)/flat_%.txt:
	env HANDOFF_CHECK=flat HANDOFF_CORNER=$* $(HANDOFF_STA) flow/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/flat_$*.log 2>&1

$(HANDOFF_CHECK_DIR)/model_%.txt:
	env HANDOFF_CHECK=model HANDOFF_CORNER=$* $(HANDOFF_STA) flow/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/model_$*.log 2>&1

$(HANDOFF_CHECK_DIR)/constraints_%.txt:
	env HANDOFF_CHECK=constraints HANDOFF_CORNER=SS HANDOFF_MODE=$* $(HANDOFF_STA) flow/handoff_check.tcl \
	  > $(HANDOFF_CHECK_DIR)/constraints_$*.log 2>&1
