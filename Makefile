# Suhail-FSP build and checks
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fsp.toml

.PHONY: all ci ci-function ci-flow model-test cases bench mutants clean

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

# CI: the function checks beside the flow through global placement and the early sign-off run
ci: model-test
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci -j 6

ci-flow: flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/global_place.odb --out build/signoff/early -j 4

clean:
	rm -rf build/flow build/signoff
