# fsp hand-off views: GDS, netlist, abstract, Liberty and SPEF at SS and FF, mode constraints and scan chains
# Each timing view comes from a session with one corner loaded, since with several the fast view
# takes the slow corner's clock-to-output.

HANDOFF_ODB ?= build/flow/final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_ODB)).gds
HANDOFF_CHAINS ?= build/flow/scan_chains
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 8
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift capture bist
HANDOFF_RUN = env HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
              openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff

handoff: $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_CHAINS).json
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/logs
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/fsp.gds
	set -o pipefail; $(HANDOFF_RUN) flow/handoff_layout.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/layout.log
	set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
	  env HANDOFF_CORNER=$$corner HANDOFF_VIEW=liberty $(HANDOFF_RUN) flow/handoff_timing.tcl 2>&1 \
	    | tee $(HANDOFF_DIR)/logs/liberty_$$corner.log || exit 1; done
	set -o pipefail; for mode in $(HANDOFF_MODES); do \
	  env HANDOFF_CORNER=SS HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode $(HANDOFF_RUN) flow/handoff_timing.tcl 2>&1 \
	    | tee $(HANDOFF_DIR)/logs/sdc_$$mode.log || exit 1; done
	cp $(HANDOFF_CHAINS).json $(HANDOFF_DIR)/scan_chains.json
	if [ -f $(HANDOFF_CHAINS).def ]; then cp $(HANDOFF_CHAINS).def $(HANDOFF_DIR)/scan_chains.def; fi
	ls -l $(HANDOFF_DIR)
