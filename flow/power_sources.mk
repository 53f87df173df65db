# Supply bumps and their feed points for the drop check, from the power grid

POWER_SOURCES_ODB ?= build/flow/pdn.odb

.PHONY: power-sources power-sources-check

power-sources:
	python3 flow/power_sources.py $(POWER_SOURCES_ODB) signoff/fsp.power.toml

power-sources-check:
	python3 flow/power_sources.py $(POWER_SOURCES_ODB) signoff/fsp.power.toml --check
