# Suhail-FSP build and checks
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fsp.toml

.PHONY: all ci model-test cases bench mutants coverage early signoff clean

all: place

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

# CI: function checks, the flow through global placement and the early sign-off run
ci: model-test
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED_ODB) --out build/signoff/early
	$(PYTHON) tests/check_floorplan.py

clean:
	rm -rf build/flow build/signoff
