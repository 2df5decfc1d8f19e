# POWER TABLES
# Power by group, the SRAM enables and the gated-clock estimate of each level
# (doc/power.rst), from the sign-off runs of release 1.1. The 1.1 top was
# signed off as nlf_top_eco. make signoff writes the 1.2 runs into
# build/signoff/nlf_engine and nlf_top, so the base runs must never point
# there. Set POWER_ENGINE_GATED and POWER_TOP_GATED to the 1.2 runs to fill
# the measured column.
POWER_ENGINE_BASE ?= build/signoff/nlf_engine_release_1v1
POWER_TOP_BASE ?= build/signoff/nlf_top_eco
POWER_ENGINE_GATED ?=
POWER_TOP_GATED ?=

.PHONY: power-tables
.PRECIOUS: doc/power_engine.rst doc/power_top.rst
power-tables: doc/power_engine.rst doc/power_top.rst

doc/power_engine.rst: FORCE $(POWER_ENGINE_BASE)/report.json
	python3 scripts/power_groups.py $(POWER_ENGINE_BASE) --rst $@ \
	  $(if $(POWER_ENGINE_GATED),--measured $(POWER_ENGINE_GATED))

doc/power_top.rst: FORCE $(POWER_TOP_BASE)/report.json $(POWER_ENGINE_BASE)/report.json
	python3 scripts/power_groups.py $(POWER_TOP_BASE) --block $(POWER_ENGINE_BASE) --rst $@ \
	  $(if $(POWER_TOP_GATED),--measured $(POWER_TOP_GATED) --measured-block $(POWER_ENGINE_GATED))
