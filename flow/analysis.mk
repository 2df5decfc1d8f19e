ANALYSIS ?= build/analysis

# FLAT TIMING ACROSS BOTH LEVELS
# The top's netlist and parasitics come from TOP_STAGE. Ahead of the routed
# top they are written from the stage's database, with estimated wires.
TOP_STAGE ?= 6_final
FLAT := $(ANALYSIS)/flat_$(TOP_STAGE)
FLAT_LEFS = $(KIT_LEFS) $(call macro_lefs,$(ENGINE_MACROS) $(TOP_MACROS))
flat_libs = $($(1)_LIBS) $(call macro_libs,$(ENGINE_MACROS) $(TOP_MACROS))
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/clock_arrival.tcl scripts/annotation.tcl
FLAT_RECORDS := $(foreach run,func_SS func_FF shift_SS shift_FF,$(FLAT)/$(run)_record.txt)

.PHONY: analysis flat-timing port-timing clock-arrival port-budgets

analysis: clock-arrival port-budgets

flat-timing: $(FLAT_RECORDS)

$(ENGINE)/6_final.v $(ENGINE)/6_final.spef: $(ENGINE)/6_final.odb ;

ifeq ($(TOP_STAGE),6_final)
FLAT_TOP_NETLIST := $(TOP)/6_final.v
FLAT_TOP_SPEF := $(TOP)/6_final.spef
FLAT_TOP_TREE := 1

$(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;
else
FLAT_TOP_NETLIST := $(FLAT)/nlf_top.v
FLAT_TOP_SPEF := $(FLAT)/nlf_top.spef
FLAT_TOP_TREE := $(if $(filter 3_place,$(TOP_STAGE)),0,1)

$(FLAT)/netlist.sig: FORCE $(TOP)/$(TOP_STAGE).odb
	$(call signature,$@,$(TOP)/$(TOP_STAGE).odb scripts/stage_netlist.tcl flow/load.tcl,$(TOOL_VERSIONS))

$(FLAT)/nlf_top.v: $(FLAT)/netlist.sig
	@echo "$(notdir $@) from $(TOP_STAGE)"
	@$(call layout_env,nlf_top,$(TOP_MACROS),$(ENGINE)/nlf_engine.lef,$(ENGINE)/nlf_engine_SS.lib) \
	STAGE_ODB=$(TOP)/$(TOP_STAGE).odb NETLIST=$@ SPEF=$(FLAT)/nlf_top.spef \
	$(call run_layout,scripts/stage_netlist.tcl,$(FLAT)/netlist.log)

$(FLAT)/nlf_top.spef: $(FLAT)/nlf_top.v
endif

# $(call flat_run,MODE,CORNER)
define flat_run
$(FLAT)/$(1)_$(2).sig: FORCE $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(ENGINE)/6_final.v $(ENGINE)/6_final.spef
	$$(call signature,$$@,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(ENGINE)/6_final.v $(ENGINE)/6_final.spef \
	  constraints/nlf_top.$(1).sdc $(FLAT_SCRIPTS),$$(TOOL_VERSIONS) $(2) $(FLAT_TOP_TREE))

$(FLAT)/$(1)_$(2)_record.txt: $(FLAT)/$(1)_$(2).sig
	@echo "flat timing $(1) $(2) at $(TOP_STAGE)"
	@MODE=$(1) CORNER=$(2) SDC_FILE=constraints/nlf_top.$(1).sdc OUT_DIR=$(FLAT) TOP_TREE=$(FLAT_TOP_TREE) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	ENGINE_NETLIST=$(ENGINE)/6_final.v ENGINE_SPEF=$(ENGINE)/6_final.spef \
	LEFS="$$(FLAT_LEFS)" LIBS="$$(call flat_libs,$(2))" \
	$$(call run_layout,scripts/flat_timing.tcl,$(FLAT)/$(1)_$(2).log)
	@cat $$@
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_run,$(mode),$(corner)))))

$(FLAT)/clock_SS.csv: $(FLAT)/func_SS_record.txt
$(FLAT)/clock_FF.csv: $(FLAT)/func_FF_record.txt

# ENGINE PORTS
# Each port group of the routed engine alone, at SS, in the mode that uses it.
PORTS := $(ANALYSIS)/ports
.PRECIOUS: $(PORTS)/engine_%.sig
port-timing: $(PORTS)/engine_func.csv $(PORTS)/engine_shift.csv

$(PORTS)/engine_%.sig: FORCE $(ENGINE)/6_final.v $(ENGINE)/6_final.spef
	$(call signature,$@,$(ENGINE)/6_final.v $(ENGINE)/6_final.spef constraints/nlf_engine.$*.sdc \
	  scripts/port_timing.tcl scripts/annotation.tcl,$(TOOL_VERSIONS))

$(PORTS)/engine_%.csv: $(PORTS)/engine_%.sig
	@echo "engine ports $*"
	@MODE=$* SDC_FILE=constraints/nlf_engine.$*.sdc NETLIST=$(ENGINE)/6_final.v SPEF=$(ENGINE)/6_final.spef \
	LEFS="$(KIT_LEFS) $(call macro_lefs,$(ENGINE_MACROS))" LIBS="$(SS_LIBS) $(call macro_libs,$(ENGINE_MACROS))" \
	OUT_FILE=$@ $(call run_layout,scripts/port_timing.tcl,$(PORTS)/engine_$*.log)

# TABLES
# Both are rewritten on every call, so that a missed limit is reported each
# time, and kept when it is.
.PRECIOUS: doc/clock_arrival.rst doc/port_budgets.rst
clock-arrival: doc/clock_arrival.rst
port-budgets: doc/port_budgets.rst

doc/clock_arrival.rst: FORCE $(FLAT)/clock_SS.csv $(FLAT)/clock_FF.csv $(FLAT)/func_SS_record.txt
	python3 scripts/clock_arrival.py --arrivals $(FLAT)/clock_SS.csv $(FLAT)/clock_FF.csv \
	  --record $(FLAT)/func_SS_record.txt --stage $(TOP_STAGE) --out $@

doc/port_budgets.rst: FORCE $(PORTS)/engine_func.csv $(PORTS)/engine_shift.csv $(FLAT_RECORDS)
	python3 scripts/port_budgets.py --engine $(PORTS)/engine_func.csv $(PORTS)/engine_shift.csv \
	  --flat $(foreach run,func_SS func_FF shift_SS shift_FF,$(FLAT)/$(run)_border.csv) \
	  --arrivals $(FLAT)/clock_SS.csv --stage $(TOP_STAGE) --out $@

# ENGINES AS VIEWS
# The routed top timed with the engines' Liberty views, one corner a session,
# and its border paths compared with the flat run's. Setup is compared at SS,
# hold at FF, each group in the mode that uses it.
MODEL := $(ANALYSIS)/model
MODEL_RUNS := func_SS func_FF shift_SS shift_FF
model_libs = $($(1)_LIBS) $(call macro_libs,$(TOP_MACROS)) $(ENGINE)/nlf_engine_$(1).lib

# Differences beyond these fail the check, in ps (doc/handoff.rst).
MODEL_SETUP_TOLERANCE ?= 10
MODEL_HOLD_TOLERANCE ?= 10

# scan_en is held low by the functional constraints that the views are
# written from, so it has no arc in them. Its shift paths into the engines are
# timed flat only.
MODEL_UNTIMED := scan_en

.PHONY: model-timing model-check
.PRECIOUS: doc/model_check.rst
model-timing: $(foreach run,$(MODEL_RUNS),$(MODEL)/$(run)_pins.csv)
model-check: doc/model_check.rst

$(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# $(call model_run,MODE,CORNER)
define model_run
$(MODEL)/$(1)_$(2).sig: FORCE $(TOP)/6_final.v $(TOP)/6_final.spef $(ENGINE_VIEWS)
	$$(call signature,$$@,$(TOP)/6_final.v $(TOP)/6_final.spef $(ENGINE)/nlf_engine.lef $(ENGINE)/nlf_engine_$(2).lib \
	  constraints/nlf_top.$(1).sdc scripts/model_timing.tcl scripts/annotation.tcl,$$(TOOL_VERSIONS) $(2))

$(MODEL)/$(1)_$(2)_pins.csv: $(MODEL)/$(1)_$(2).sig
	@echo "model timing $(1) $(2)"
	@MODE=$(1) CORNER=$(2) SDC_FILE=constraints/nlf_top.$(1).sdc NETLIST=$(TOP)/6_final.v SPEF=$(TOP)/6_final.spef \
	LEFS="$$(KIT_LEFS) $$(call macro_lefs,$(TOP_MACROS)) $(ENGINE)/nlf_engine.lef" LIBS="$$(call model_libs,$(2))" \
	OUT_FILE=$$@ $$(call run_layout,scripts/model_timing.tcl,$(MODEL)/$(1)_$(2).log)
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call model_run,$(mode),$(corner)))))

# The flat border tables come from the routed top, so TOP_STAGE must be
# 6_final here.
doc/model_check.rst: FORCE $(foreach run,$(MODEL_RUNS),$(MODEL)/$(run)_pins.csv $(ANALYSIS)/flat_6_final/$(run)_record.txt)
	python3 scripts/model_check.py --flat $(foreach run,$(MODEL_RUNS),$(ANALYSIS)/flat_6_final/$(run)_border.csv) \
	  --model $(foreach run,$(MODEL_RUNS),$(MODEL)/$(run)_pins.csv) \
	  --setup-tolerance $(MODEL_SETUP_TOLERANCE) --hold-tolerance $(MODEL_HOLD_TOLERANCE) \
	  --untimed $(MODEL_UNTIMED) --out $@
