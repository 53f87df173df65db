# Suhail-FSP build and checks
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fsp.toml

.PHONY: all ci ci-function ci-flow model-test cases bench mutants clean

all: gds

# reference model and cases
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# function checks
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

include flow/flow.mk
include flow/macro_lib.mk
include flow/power_sources.mk
include flow/handoff.mk
include tests/checks.mk
include tests/netlist/netlist.mk


# Full sign-off: the flow to GDS, the hand-off views, sign-off in every mode and corner, and our
# own checks of the targets that sign-off does not judge. Run with -k to see every miss.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-run own-checks

# The command and our own checks read the same final database, so they run side by side.
signoff: gds
	$(MAKE) -j2 signoff-run own-checks

signoff-run: gds macro-libs power-sources-check
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

own-checks: gds
	$(MAKE) -k layout-checks netlist-sims

# CI: the model's tests and the function checks beside the flow through global placement and the
# early sign-off run
ci:
	$(MAKE) -j3 model-test ci-function ci-flow

ci-function: macro-libs
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 6

# The early run's sixteen timing sessions start once the function track is long done, so they
# run twelve at a time: with four they took 13 of CI's 40 minutes.
ci-flow: flow-ci macro-libs
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/stitch.odb --out build/signoff/early -j 12

clean:
	rm -rf build/flow build/signoff
