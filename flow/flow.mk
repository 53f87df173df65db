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

.PHONY: synth floorplan pdn scan global_place stitch place place-timing layout-picture cts repair global_route route eco eco_route final gds flow-ci

synth:
	$(STAGE) synth --inputs $(FLOW_RTL_FILES) flow/config.mk flow/synth_memories.tcl $(FLOW_SDC) \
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

stitch: global_place
	$(call openroad_stage,stitch,$(FLOW_DIR)/global_place.odb)

FLOW_MODES := func shift capture bist

# Placement repairs on the flow's own SDC, after the scan enable tree is built from the placement.
place: stitch
	$(STAGE) place --inputs $(FLOW_DIR)/stitch.odb flow/place.tcl flow/scan_enable_tree.tcl $(FLOW_COMMON) constraints/flow.sdc \
	  --outputs $(FLOW_DIR)/place.odb --keys "$(OPENROAD_VERSION)" -- \
	  env FLOW_INPUT=$(FLOW_DIR)/stitch.odb FLOW_OUTPUT=$(FLOW_DIR)/place.odb $(OPENROAD_RUN) flow/place.tcl

# Timing of every mode at the slow corner on the placed database, with ideal clocks
place-timing: place
	$(STAGE) timing --inputs $(FLOW_DIR)/place.odb flow/report_timing.tcl $(FLOW_COMMON) \
	  --outputs $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/timing_$(mode).rpt) --keys "$(OPENROAD_VERSION)" -- \
	  sh -c 'for mode in $(FLOW_MODES); do \
	    env FLOW_INPUT=$(FLOW_DIR)/place.odb FLOW_MODE=$$mode $(OPENROAD_RUN) flow/report_timing.tcl \
	      > $(FLOW_DIR)/timing_$$mode.rpt || exit 1; done'

# Clock tree to GDS
# These stages read both corners and the flow's own SDC, which leaves the test pins free.
LATE_COMMON := $(FLOW_COMMON) flow/corners.tcl constraints/flow.sdc

define late_stage
$(STAGE) $(1) --inputs $(2) flow/$(1).tcl $(LATE_COMMON) --outputs $(FLOW_DIR)/$(1).odb $(3) \
  --keys "$(OPENROAD_VERSION)" -- \
  env FLOW_INPUT=$(2) FLOW_OUTPUT=$(FLOW_DIR)/$(1).odb $(4) $(OPENROAD_RUN) flow/$(1).tcl
endef

cts: place
	$(call late_stage,cts,$(FLOW_DIR)/place.odb)

repair: cts
	$(call late_stage,repair,$(FLOW_DIR)/cts.odb)

global_route: repair
	$(call late_stage,global_route,$(FLOW_DIR)/repair.odb)

# ROUTE_END_ITER=N stops detailed routing after its iteration N, counted from 0, so that 1 runs two
# (flow/route.tcl); it is part of the stage's command and so of its key.
ROUTE_END_ITER ?=

# The router runs with jemalloc, which hands each batch of workers' memory back when the batch
# ends; with the C library's allocator the route stage held 42 GB between batches and peaked at
# 47.1 GB, with jemalloc 42.8 GB (runs/route-memory.rst).
JEMALLOC := $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib/*/libjemalloc.so.2 /usr/lib64/libjemalloc.so.2))
ROUTER_ENV = $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC),$(error libjemalloc.so.2 not found: install the libjemalloc2 package))

route: global_route
	$(call late_stage,route,$(FLOW_DIR)/global_route.odb,,ROUTE_END_ITER=$(ROUTE_END_ITER) $(ROUTER_ENV))

# The ECO repairs the routed database and leaves it without wires (eco); eco_route routes it
# again from the kept guides and extracts it. When the routed database meets every check, eco
# repairs nothing and keeps the wires, and eco_route keeps them too and only extracts.
eco: route
	$(call late_stage,eco,$(FLOW_DIR)/route.odb)

eco_route: eco
	$(call late_stage,eco_route,$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/eco_route.spef,$(ROUTER_ENV))

# FINAL_FROM=route takes the routed database to filler without the ECO stages, for a sign-off
# run before the ECO's repairs; the default is the repaired and routed database.
FINAL_FROM ?= eco_route
# The final database is read back from the final DEF in a session of its own (flow/final_db.tcl).
final: $(FINAL_FROM)
	$(STAGE) final --inputs $(FLOW_DIR)/$(FINAL_FROM).odb flow/final.tcl flow/final_db.tcl $(LATE_COMMON) \
	  --outputs $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v --keys "$(OPENROAD_VERSION)" -- \
	  sh -c 'env FLOW_INPUT=$(FLOW_DIR)/$(FINAL_FROM).odb FLOW_OUTPUT=$(FLOW_DIR)/final.odb $(OPENROAD_RUN) flow/final.tcl && \
	         env FLOW_OUTPUT=$(FLOW_DIR)/final.odb $(OPENROAD_RUN) flow/final_db.tcl'

# GDS
# The layer file finds its LEFs relative to the DEF's folder, so both stay in the flow folder.
# The SRAM views have no layout and stream as empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(foreach macro,fakeram7_2048x39 fakeregfile_128x64 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
FLOW_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

gds: final
	$(STAGE) gds --inputs $(FLOW_DIR)/final.def flow/flow.mk --outputs $(FLOW_DIR)/final.gds -- \
	  sh -c '$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	           --output $(FLOW_DIR)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_DIR) && \
	         env GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=fsp -rd in_def=$(FLOW_DIR)/final.def \
	           -rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/final.gds \
	           -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'

# CI: the flow through global placement and scan stitching, held to its checks and to the
# floorplan and scan targets
flow-ci: stitch
	python3 flow/power_sources.py $(FLOW_DIR)/pdn.odb signoff/fsp.power.toml --check
	python3 tests/check_floorplan.py $(FLOW_DIR)/global_place.odb
	python3 tests/check_chains.py $(FLOW_DIR)/stitch.odb --definition $(FLOW_DIR)/scan_chains.json

# Routed layout picture from the GDS
layout-picture: gds
	klayout -zz -rd gds=$(FLOW_DIR)/final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=runs/layout.png \
	  -r flow/layout_picture.py

# Layout picture of a database, coloured by unit
# PICTURE_STAGE=final draws the final database in place of the placed one.
PICTURE_STAGE ?= place
picture: $(PICTURE_STAGE)
	env PICTURE_ODB=$(FLOW_DIR)/$(PICTURE_STAGE).odb PICTURE_LIST=$(FLOW_DIR)/picture.txt $(OPENROAD_RUN) flow/picture.tcl
	env PICTURE_LIST=$(FLOW_DIR)/picture.txt PICTURE_PNG=runs/place.png klayout -zz -r flow/picture.py
