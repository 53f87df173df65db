# fsp implementation through placement: ORFS synthesis, then our own OpenROAD stages.
# Each stage reads the previous stage's database and is redone only when the hash of its inputs changes.

FLOW_DIR := build/flow
FLOW_THREADS := 8
STAGE = python3 flow/stage.py --dir $(FLOW_DIR)
OPENROAD_RUN := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_VERSION = $(shell openroad -version)
YOSYS_VERSION = $(shell yosys -V)

FLOW_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc \
            constraints/common.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_SDC)

# Synthesis
# The platform file sets DONT_USE_CELLS itself, so ours goes on make's command line. Yosys would
# map flops to DFFHQx4 and DFFLQx4, which have no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/fsp/base
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
            WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_THREADS) FLOW_RTL_FILES="$(FLOW_RTL_FILES)" \
            DONT_USE_CELLS="$(ORFS_DONT_USE)"

.PHONY: synth floorplan pdn scan global_place place flow-ci

synth:
	$(STAGE) synth --inputs $(FLOW_RTL_FILES) flow/config.mk $(FLOW_SDC) \
	  --outputs $(FLOW_DIR)/synth.v --keys "$(ORFS_DONT_USE)" "$(YOSYS_VERSION)" -- \
	  sh -c '$(ORFS_MAKE) clean_synth && $(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v && \
	         cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v && \
	         cp $(FLOW_DIR)/orfs/reports/asap7/fsp/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt'

# OpenROAD stages
# Each stage reads FLOW_INPUT and writes FLOW_OUTPUT, so a stage is put in between by naming it
# as the next one's input: scan stitching goes between global_place and place, and the clock
# tree and routing follow place.
define openroad_stage
$(STAGE) $(1) --inputs $(2) flow/$(1).tcl $(FLOW_COMMON) --outputs $(FLOW_DIR)/$(1).odb \
  --keys "$(OPENROAD_VERSION)" -- \
  env FLOW_INPUT=$(2) FLOW_OUTPUT=$(FLOW_DIR)/$(1).odb $(OPENROAD_RUN) flow/$(1).tcl
endef

floorplan: synth
	$(call openroad_stage,floorplan,$(FLOW_DIR)/synth.v)

pdn: floorplan
	$(call openroad_stage,pdn,$(FLOW_DIR)/floorplan.odb)

scan: pdn
	$(call openroad_stage,scan,$(FLOW_DIR)/pdn.odb)

global_place: scan
	$(call openroad_stage,global_place,$(FLOW_DIR)/scan.odb)

# Placement ends with a timing report of every mode at the slow corner.
FLOW_MODES := func shift capture bist

place: global_place
	$(call openroad_stage,place,$(FLOW_DIR)/global_place.odb)
	$(STAGE) timing --inputs $(FLOW_DIR)/place.odb flow/report_timing.tcl $(FLOW_COMMON) \
	  --outputs $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/timing_$(mode).rpt) --keys "$(OPENROAD_VERSION)" -- \
	  sh -c 'for mode in $(FLOW_MODES); do \
	    env FLOW_INPUT=$(FLOW_DIR)/place.odb FLOW_MODE=$$mode $(OPENROAD_RUN) flow/report_timing.tcl \
	      > $(FLOW_DIR)/timing_$$mode.rpt || exit 1; done'

# CI: the flow through global placement, held to its checks and to the floorplan targets
flow-ci: global_place
	python3 tests/check_floorplan.py $(FLOW_DIR)/global_place.odb

# Layout picture of the placed design
picture: place
	env PICTURE_ODB=$(FLOW_DIR)/place.odb PICTURE_LIST=$(FLOW_DIR)/place.txt $(OPENROAD_RUN) flow/picture.tcl
	env PICTURE_LIST=$(FLOW_DIR)/place.txt PICTURE_PNG=runs/place.png klayout -zz -r flow/picture.py
