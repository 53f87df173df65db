# Own layout checks of the targets that sign-off does not judge
# Each prints its figures and one PASS or FAIL line into build/checks/NAME.txt, and fails the
# target on a miss (exit 1) or when it cannot run (exit 2). Run with make -k to see them all.

CHECK_ODB ?= build/flow/final.odb
CHECK_START_ODB ?= build/flow/scan.odb
CHECK_CHAINS ?= build/flow/scan_chains.json
CHECK_DIR := build/checks
# The timing checks read the routed database ahead of filler, whose cells, wires and names are
# the final database's. The final database is read back from the final DEF and has no module
# hierarchy, and our sessions leave 650 of its clock nets' parasitics unread there (STA-1650).
CHECK_TIMING_ODB ?= $(if $(filter build/flow/final.odb,$(CHECK_ODB)),build/flow/eco_route.odb,$(CHECK_ODB))
CHECK_SPEF = $(CHECK_DIR)/$(notdir $(CHECK_TIMING_ODB:.odb=.spef))

define check_run
mkdir -p $(CHECK_DIR); $(2) > $(CHECK_DIR)/$(1).txt; status=$$?; cat $(CHECK_DIR)/$(1).txt; exit $$status
endef

.PHONY: layout-checks check-slvt check-clocks check-utilization check-chains check-scan-wiring check-macro-hold

layout-checks: check-slvt check-clocks check-utilization check-chains check-scan-wiring check-macro-hold

check-slvt:
	$(call check_run,slvt,python3 tests/check_slvt.py $(CHECK_ODB))

check-utilization:
	$(call check_run,utilization,python3 tests/check_utilization.py $(CHECK_START_ODB) $(CHECK_ODB))

check-chains:
	$(call check_run,chains,python3 tests/check_chains.py $(CHECK_ODB) --definition $(CHECK_CHAINS))

check-scan-wiring:
	$(call check_run,scan_wiring,python3 tests/check_scan_wiring.py $(CHECK_ODB))

# Parasitics, extracted once for both timing checks (an empty file before routing)
$(CHECK_SPEF): $(CHECK_TIMING_ODB) tests/timing_session.tcl
	mkdir -p $(CHECK_DIR)
	python3 tests/layout_database.py $(CHECK_TIMING_ODB) $@

check-clocks: $(CHECK_SPEF)
	$(call check_run,clocks,python3 tests/check_clocks.py $(CHECK_TIMING_ODB) --spef $(CHECK_SPEF) --logs $(CHECK_DIR)/clocks)

check-macro-hold: $(CHECK_SPEF)
	$(call check_run,macro_hold,python3 tests/check_macro_hold.py $(CHECK_TIMING_ODB) --spef $(CHECK_SPEF) --logs $(CHECK_DIR)/macro_hold)

# scan_en's insertion delay at SS in capture mode, a measurement for the test note
.PHONY: scan-enable-delay
scan-enable-delay: $(CHECK_SPEF)
	mkdir -p $(CHECK_DIR)
	env CHECK_ODB=$(CHECK_TIMING_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=SS CHECK_MODE=capture \
	  openroad -no_init -no_splash -threads 4 -exit tests/scan_enable_delay.tcl > $(CHECK_DIR)/scan_enable.log
	awk '/^insertion/ {k = $$2; if (!(k in low) || $$3 < low[k]) low[k] = $$3; if (!(k in high) || $$4 > high[k]) high[k] = $$4; n[k]++} \
	  END {if (!length(n)) exit 1; for (k in n) printf "scan_en to %d %s pins: %.1f to %.1f ps after the pin at SS\n", n[k], k, low[k], high[k]}' \
	  $(CHECK_DIR)/scan_enable.log > $(CHECK_DIR)/scan_enable.txt
	cat $(CHECK_DIR)/scan_enable.txt
