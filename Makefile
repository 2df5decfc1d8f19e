FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT)/lib/NLDM
LEF_DIR := $(KIT)/lef
SIGNOFF_SDC_DIR ?= /opt/signoff

RTL_DIR ?= rtl
BUILD ?= build/flow
THREADS ?= 4
# Synthesis and layout repeat exactly only at a fixed thread count, and the
# released layouts are built at this one.
FLOW_THREADS := 8

ENGINE := $(BUILD)/nlf_engine
TOP := $(BUILD)/nlf_top
ENGINE_SDC := constraints/nlf_engine.func.sdc constraints/nlf_engine.shift.sdc
TOP_SDC := constraints/nlf_top.func.sdc constraints/nlf_top.shift.sdc

.PHONY: all synth-engine floorplan-engine place-engine views-engine check-engine \
        cts-engine groute-engine route-engine gds-engine clock-engine \
        synth-top floorplan-top place-top check-top check clean-flow FORCE \
        cts-top groute-top route-top gds-top
.DELETE_ON_ERROR:

all: gds-engine views-engine gds-top check

include tools/flow.mk

# KIT FILES
VTS := R L SL
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
corner_libs = $(foreach vt,$(VTS),$(call vt_libs,$(vt),$(1)))
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)
KIT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

ENGINE_MACROS := fakeram_256x64
TOP_MACROS := fakeram7_64x256 fakeram7_2048x39 fakeregfile_128x64
macro_lefs = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)

# Plain flops only: the scan twins are swapped in after the floorplan, and
# DFFHQx4 has no twin. Clock gates come from the RTL wrapper alone.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
TIE_LOW := TIELOx1_ASAP7_75t_R L
TIE_HIGH := TIEHIx1_ASAP7_75t_R H

RTL_FILES = $(wildcard $(RTL_DIR)/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# CONTENT SIGNATURES
# A stage depends on its signature alone, which is rewritten only when the
# content of an input or a setting changes. Dates never rerun a stage.
# $(call signature,FILE,INPUT_FILES,SETTINGS)
define signature
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -c1-64; echo '$(strip $(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# HOLD BUFFERS
# Hold repair names its buffers hold<N>, and the post-route stage names those
# that it puts at a pin hold_eco_<N>. Every count of hold buffers, in the
# flow's records and in the hold buffer check, matches the whole name to this.
HOLD_BUFFER_NAME := hold(_eco_)?[0-9]+

# $(call layout_env,DESIGN,MACROS,MORE_LEFS,MORE_LIBS)
layout_env = DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) SETTINGS=flow/$(1)/settings.tcl HOLD_BUFFER_NAME='$(HOLD_BUFFER_NAME)' \
	KIT_LEFS="$(KIT_LEFS)" MACRO_LEFS="$(call macro_lefs,$(2)) $(3)" \
	SLOW_LIBS="$(SS_LIBS)" MACRO_LIBS="$(call macro_libs,$(2)) $(4)" \
	SDC_FILE=constraints/$(1).func.sdc SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) KIT=$(KIT) DONT_USE="$(DONT_USE)"

LAYOUT_COMMON := flow/load.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

# ENGINE
synth-engine: $(ENGINE)/synth.v

$(ENGINE)/synth.sig: FORCE
	$(call signature,$@,$(RTL_FILES) $(SYNTH_SCRIPT) constraints/nlf_engine.func.sdc,$(TOOL_VERSIONS) $(SS_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

$(ENGINE)/synth.v: $(ENGINE)/synth.sig
	$(call run_synthesis,nlf_engine,$(ENGINE),constraints/nlf_engine.func.sdc,$(RTL_FILES),,$(call macro_libs,$(ENGINE_MACROS)))
	@cat $(ENGINE)/synth_record.txt

floorplan-engine: $(ENGINE)/2_floorplan.odb

$(ENGINE)/floorplan.sig: FORCE $(ENGINE)/synth.v
	$(call signature,$@,$(ENGINE)/synth.v flow/floorplan.tcl $(LAYOUT_COMMON) $(wildcard flow/nlf_engine/*.tcl) constraints/nlf_engine.func.sdc,$(TOOL_VERSIONS))

$(ENGINE)/2_floorplan.odb: $(ENGINE)/floorplan.sig
	@echo "$(notdir $@)"
	@$(call layout_env,nlf_engine,$(ENGINE_MACROS)) NETLIST=$(ENGINE)/synth.v \
	$(call run_layout,flow/floorplan.tcl,$(ENGINE)/floorplan.log)

place-engine: $(ENGINE)/3_place.odb $(ENGINE)/place.png

$(ENGINE)/place.sig: FORCE $(ENGINE)/2_floorplan.odb
	$(call signature,$@,$(ENGINE)/2_floorplan.odb flow/place.tcl $(LAYOUT_COMMON) flow/nlf_engine/settings.tcl constraints/nlf_engine.func.sdc,$(TOOL_VERSIONS))

$(ENGINE)/3_place.odb: $(ENGINE)/place.sig
	@echo "$(notdir $@)"
	@$(call layout_env,nlf_engine,$(ENGINE_MACROS)) \
	$(call run_layout,flow/place.tcl,$(ENGINE)/place.log)
	@cat $(ENGINE)/place_record.txt

$(ENGINE)/place.png: $(ENGINE)/3_place.odb
	@echo "$(notdir $@)"
	@DEF_FILE=$(ENGINE)/3_place.def IMAGE=$@ LEFS="$(KIT_LEFS) $(call macro_lefs,$(ENGINE_MACROS))" \
	$(call run_picture,flow/picture.tcl,$(ENGINE)/picture.log)

# Each corner's timing view comes from its own session, and from constraints
# without the port drivers, which would otherwise be counted into every arc.
# The views come from the routed engine, with its tree and extracted
# parasitics. ENGINE_VIEW_STAGE=3_place gives views of the placed engine, with
# ideal clocks, for a top floorplan ahead of the engine's routing.
ENGINE_VIEW_STAGE ?= 6_final
ENGINE_VIEW_SPEF := $(if $(filter 3_place,$(ENGINE_VIEW_STAGE)),,$(ENGINE)/$(ENGINE_VIEW_STAGE).spef)
ENGINE_VIEWS := $(ENGINE)/nlf_engine.lef $(foreach corner,SS TT FF,$(ENGINE)/nlf_engine_$(corner).lib)
views-engine: $(ENGINE_VIEWS)

$(ENGINE)/views.sig: FORCE $(ENGINE)/$(ENGINE_VIEW_STAGE).odb
	$(call signature,$@,$(ENGINE)/$(ENGINE_VIEW_STAGE).odb $(ENGINE_VIEW_SPEF) flow/views.tcl flow/load.tcl constraints/nlf_engine.func.sdc,$(TOOL_VERSIONS))

$(ENGINE)/views.sdc: $(ENGINE)/views.sig
	@grep -v set_driving_cell constraints/nlf_engine.func.sdc > $@

$(ENGINE)/nlf_engine_%.lib: $(ENGINE)/views.sdc
	@echo "$(notdir $@)"
	@$(call layout_env,nlf_engine,$(ENGINE_MACROS)) CORNER=$* CORNER_LIBS="$($*_LIBS)" VIEW_SDC=$(ENGINE)/views.sdc \
	VIEW_STAGE=$(ENGINE_VIEW_STAGE) $(if $(ENGINE_VIEW_SPEF),VIEW_SPEF=$(ENGINE_VIEW_SPEF)) \
	$(call run_layout,flow/views.tcl,$(ENGINE)/views_$*.log)

$(ENGINE)/nlf_engine.lef: $(ENGINE)/nlf_engine_SS.lib

# CLOCK TREE, ROUTING AND GDS
# From the clock tree on, stages time both modes at the slow and fast corners.
# Global routing is a stage of its own, so that congestion and slack can be
# judged before the long detailed route starts. The ECO after detailed routing
# evens out the clock and repairs hold on extracted parasitics.
BACKEND_COMMON := flow/load.tcl flow/scenes.tcl flow/report.tcl flow/rename_clashes.tcl
KIT_GDS := $(foreach vt,$(VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
scene_env = SHIFT_SDC_FILE=constraints/$(1).shift.sdc FAST_LIBS="$(FF_LIBS)" FAST_MACRO_LIBS="$(2)"

# $(call layout_stage,DIR,DESIGN,SCRIPT,FROM,TO,MACROS,MORE_LEFS,SLOW_MORE_LIBS,FAST_MORE_LIBS)
define layout_stage
$(1)/$(3).sig: FORCE $(1)/$(4).odb
	$$(call signature,$$@,$(1)/$(4).odb flow/$(3).tcl $$(BACKEND_COMMON) $$(wildcard flow/$(2)/*.tcl) constraints/$(2).func.sdc constraints/$(2).shift.sdc,$$(TOOL_VERSIONS) $$(HOLD_BUFFER_NAME))

$(1)/$(5).odb: $(1)/$(3).sig
	@echo "$$(notdir $$@)"
	@$$(call layout_env,$(2),$(6),$(7),$(8)) $$(call scene_env,$(2),$$(call macro_libs,$(6)) $(9)) \
	$$(call run_layout,flow/$(3).tcl,$(1)/$(3).log)
	@cat $(1)/$(5)_record.txt
endef

# $(call backend,LEVEL,DIR,DESIGN,MACROS,MORE_LEFS,SLOW_MORE_LIBS,FAST_MORE_LIBS,MORE_GDS)
define backend
cts-$(1): $(2)/4_cts.odb
groute-$(1): $(2)/5_1_grt.odb
route-$(1): $(2)/6_final.odb $(2)/route.png $(2)/clock.png
gds-$(1): $(2)/6_final.gds

$(call layout_stage,$(2),$(3),cts,3_place,4_cts,$(4),$(5),$(6),$(7))
$(call layout_stage,$(2),$(3),groute,4_cts,5_1_grt,$(4),$(5),$(6),$(7))
$(call layout_stage,$(2),$(3),route,5_1_grt,5_2_route,$(4),$(5),$(6),$(7))
$(call layout_stage,$(2),$(3),eco,5_2_route,5_3_eco,$(4),$(5),$(6),$(7))
$(call layout_stage,$(2),$(3),final,5_3_eco,6_final,$(4),$(5),$(6),$(7))

$(2)/route.png: $(2)/6_final.odb
	@echo "$$(notdir $$@)"
	@DEF_FILE=$(2)/6_final.def IMAGE=$$@ LEFS="$$(KIT_LEFS) $$(call macro_lefs,$(4)) $(5)" \
	$$(call run_picture,flow/picture.tcl,$(2)/route_picture.log)

$(2)/clock.png: $(2)/6_final.odb
	@echo "$$(notdir $$@)"
	@DEF_FILE=$(2)/6_final.def IMAGE=$$@ LEFS="$$(KIT_LEFS) $$(call macro_lefs,$(4)) $(5)" \
	$$(call run_picture,flow/clock_picture.tcl,$(2)/clock_picture.log)

$(2)/gds.sig: FORCE $(2)/6_final.odb $(8)
	$$(call signature,$$@,$(2)/6_final.def flow/gds.py $(8),$$(TOOL_VERSIONS) $$(KIT_GDS))

$(2)/6_final.gds: $(2)/gds.sig
	@echo "$$(notdir $$@)"
	@$$(call run_gds,$(2)/6_final.def,$$(KIT_LEFS) $$(call macro_lefs,$(4)) $(5),$$(KIT_GDS) $(8),fakeram.*|fakeregfile.*,$$@,$(2)/gds.log)
endef

# The kit's SRAM macros have no layout and stay empty cells in the GDS. The
# top takes the engine from its timing views at each corner and its GDS.
$(eval $(call backend,engine,$(ENGINE),nlf_engine,$(ENGINE_MACROS)))

# Clock arrival at the routed engine's flops and SRAMs, and its hold margins.
clock-engine: $(ENGINE)/6_final.odb
	@$(call layout_env,nlf_engine,$(ENGINE_MACROS)) $(call scene_env,nlf_engine,$(call macro_libs,$(ENGINE_MACROS))) \
	STAGE=6_final $(call run_layout,scripts/clock_sinks.tcl,$(ENGINE)/clock_sinks.log)

# TOP
ENGINE_VIEW_LIBS = $(ENGINE)/nlf_engine_SS.lib

synth-top: $(TOP)/synth.v

$(TOP)/synth.sig: FORCE
	$(call signature,$@,$(RTL_FILES) $(SYNTH_SCRIPT) constraints/nlf_top.func.sdc,$(TOOL_VERSIONS) $(SS_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

# The engine stays a black box here, though its RTL is in the file list.
$(TOP)/synth.v: $(TOP)/synth.sig
	$(call run_synthesis,nlf_top,$(TOP),constraints/nlf_top.func.sdc,$(RTL_FILES),nlf_engine,$(call macro_libs,$(TOP_MACROS)))
	@cat $(TOP)/synth_record.txt

floorplan-top: $(TOP)/2_floorplan.odb

$(TOP)/floorplan.sig: FORCE $(TOP)/synth.v $(ENGINE_VIEWS)
	$(call signature,$@,$(TOP)/synth.v $(ENGINE_VIEWS) flow/floorplan.tcl $(LAYOUT_COMMON) $(wildcard flow/nlf_top/*.tcl) constraints/nlf_top.func.sdc,$(TOOL_VERSIONS))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sig
	@echo "$(notdir $@)"
	@$(call layout_env,nlf_top,$(TOP_MACROS),$(ENGINE)/nlf_engine.lef,$(ENGINE_VIEW_LIBS)) NETLIST=$(TOP)/synth.v \
	$(call run_layout,flow/floorplan.tcl,$(TOP)/floorplan.log)

place-top: $(TOP)/3_place.odb $(TOP)/place.png

$(TOP)/place.sig: FORCE $(TOP)/2_floorplan.odb
	$(call signature,$@,$(TOP)/2_floorplan.odb flow/place.tcl $(LAYOUT_COMMON) flow/nlf_top/settings.tcl constraints/nlf_top.func.sdc,$(TOOL_VERSIONS))

$(TOP)/3_place.odb: $(TOP)/place.sig
	@echo "$(notdir $@)"
	@$(call layout_env,nlf_top,$(TOP_MACROS),$(ENGINE)/nlf_engine.lef,$(ENGINE_VIEW_LIBS)) \
	$(call run_layout,flow/place.tcl,$(TOP)/place.log)
	@cat $(TOP)/place_record.txt

$(TOP)/place.png: $(TOP)/3_place.odb
	@echo "$(notdir $@)"
	@DEF_FILE=$(TOP)/3_place.def IMAGE=$@ LEFS="$(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(ENGINE)/nlf_engine.lef" \
	$(call run_picture,flow/picture.tcl,$(TOP)/picture.log)

$(eval $(call backend,top,$(TOP),nlf_top,$(TOP_MACROS),$(ENGINE)/nlf_engine.lef,$(ENGINE)/nlf_engine_SS.lib,$(ENGINE)/nlf_engine_FF.lib,$(ENGINE)/6_final.gds))

# Clock tree survey of both routed levels: stages by cell, sink levels and the
# clock wire by layer (doc/clock.rst).
.PHONY: clock-survey
clock-survey: $(ENGINE)/6_final.odb $(TOP)/6_final.odb
	@DEF_FILE=$(ENGINE)/6_final.def CLOCK_PORT=clk OUT_FILE=$(ENGINE)/clock_tree.txt \
	LEFS="$(KIT_LEFS) $(call macro_lefs,$(ENGINE_MACROS))" $(call run_picture,scripts/clock_tree.tcl,$(ENGINE)/clock_tree.log)
	@for clock in clk ring_clk; do \
	  DEF_FILE=$(TOP)/6_final.def CLOCK_PORT=$$clock OUT_FILE=$(TOP)/clock_tree_$$clock.txt \
	  LEFS="$(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(ENGINE)/nlf_engine.lef" \
	  $(call run_picture,scripts/clock_tree.tcl,$(TOP)/clock_tree.log) || exit 1; done
	python3 scripts/clock_layers.py $(ENGINE)/6_final.def > $(ENGINE)/clock_layers.txt
	python3 scripts/clock_layers.py $(TOP)/6_final.def > $(TOP)/clock_layers.txt
	@cat $(ENGINE)/clock_tree.txt $(ENGINE)/clock_layers.txt $(TOP)/clock_tree_clk.txt $(TOP)/clock_tree_ring_clk.txt $(TOP)/clock_layers.txt

# Drop maps of the top's rails from the last sign-off run's voltage files.
.PHONY: ir-maps
IR_RUN ?= run13
ir-maps: build/signoff/nlf_top/ir/VDD.voltage.csv build/signoff/nlf_top/ir/VSS.voltage.csv
	python3 scripts/drop_map.py build/signoff/nlf_top/ir/VDD.voltage.csv doc/ir/top_vdd_$(IR_RUN).png \
	  --volts 0.7 --die 527.148 329.4 --macros 'u_engine[0-3]'
	python3 scripts/drop_map.py build/signoff/nlf_top/ir/VSS.voltage.csv doc/ir/top_vss_$(IR_RUN).png \
	  --volts 0 --die 527.148 329.4 --macros 'u_engine[0-3]'

# The top's own sinks, without the engines, and its hold margins.
.PHONY: clock-top
clock-top: $(TOP)/6_final.odb
	@$(call layout_env,nlf_top,$(TOP_MACROS),$(ENGINE)/nlf_engine.lef,$(ENGINE)/nlf_engine_SS.lib) \
	$(call scene_env,nlf_top,$(call macro_libs,$(TOP_MACROS)) $(ENGINE)/nlf_engine_FF.lib) \
	STAGE=6_final $(call run_layout,scripts/clock_sinks.tcl,$(TOP)/clock_sinks.log)

# FLOORPLAN CHECKS
check-engine: $(ENGINE)/3_place.odb
	python3 scripts/check_floorplan.py --design nlf_engine --def $(ENGINE)/3_place.def \
	  --settings flow/nlf_engine/settings.tcl --lef $(KIT_LEFS) $(call macro_lefs,$(ENGINE_MACROS))

check-top: $(TOP)/3_place.odb
	python3 scripts/check_floorplan.py --design nlf_top --def $(TOP)/3_place.def \
	  --settings flow/nlf_top/settings.tcl --lef $(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(ENGINE)/nlf_engine.lef

check: check-engine check-top

clean-flow:
	rm -rf $(ENGINE) $(TOP)
include tools/checks.mk
include flow/analysis.mk
include flow/power.mk

# LEF LISTS FOR SCRIPTS THAT READ A LEVEL'S DEF
print-engine-lefs:
	@echo $(KIT_LEFS) $(call macro_lefs,$(ENGINE_MACROS))
include tools/eq.mk

print-top-lefs:
	@echo $(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(ENGINE)/nlf_engine.lef

# SIGN-OFF
# Every level from its layout to GDS, the engine first because the top's check
# of its levels reads the engine's run, then the project's own checks.
.PHONY: signoff
signoff: route-engine gds-engine views-engine route-top gds-top
	python3 scripts/engine_feeds.py --top $(TOP)/2_floorplan.def --engine $(ENGINE)/6_final.def --out $(TOP)/engine_feeds.toml
	cmp $(TOP)/engine_feeds.toml signoff/nlf_engine.feeds.toml
	signoff run signoff/nlf_engine.toml --out build/signoff/nlf_engine
	python3 scripts/bump_sources.py $(TOP)/bump_sites.txt $(TOP)/bumps.toml
	cmp $(TOP)/bumps.toml signoff/nlf_top.bumps.toml
	signoff run signoff/nlf_top.toml --out build/signoff/nlf_top
	$(MAKE) check own-checks eq analysis

# HAND-OFF
# The views that the chip takes, each checked and then copied from the routed
# levels, and the engine views compared with flat timing (doc/handoff.rst).
HANDOFF ?= build/handoff
HANDOFF_SOURCES = $(ENGINE_VIEWS) $(TOP)/6_final.def $(TOP)/bump_sites.txt \
  $(foreach level,$(ENGINE) $(TOP),$(foreach file,6_final.v 6_final.spef 6_final.func.sdc 6_final.shift.sdc 6_final.gds,$(level)/$(file)))
# flow/final.tcl extracts with these rules.
EXTRACTION_RULES := $(KIT)/rcx_patterns.rules

.PHONY: handoff pins
handoff: $(HANDOFF)/manifest.csv model-check pins

# Pin tables of both levels for the integration note, from the routed DEFs.
.PRECIOUS: doc/pins_top.rst doc/pins_engine.rst
pins: doc/pins_top.rst doc/pins_engine.rst

doc/pins_top.rst: $(TOP)/6_final.def scripts/pin_table.py
	python3 scripts/pin_table.py --def $(TOP)/6_final.def --title "nlf_top pins" --out $@

doc/pins_engine.rst: $(ENGINE)/6_final.def scripts/pin_table.py
	python3 scripts/pin_table.py --def $(ENGINE)/6_final.def --title "nlf_engine pins" --out $@

$(ENGINE)/6_final.func.sdc $(ENGINE)/6_final.shift.sdc: $(ENGINE)/6_final.odb
$(TOP)/6_final.func.sdc $(TOP)/6_final.shift.sdc $(TOP)/6_final.def: $(TOP)/6_final.odb
$(TOP)/bump_sites.txt: $(TOP)/2_floorplan.odb

$(HANDOFF)/handoff.sig: FORCE $(HANDOFF_SOURCES)
	$(call signature,$@,$(HANDOFF_SOURCES) $(EXTRACTION_RULES) signoff/nlf_top.bumps.toml scripts/handoff_views.py scripts/netlist.py,$(MODEL_UNTIMED))

$(HANDOFF)/manifest.csv: $(HANDOFF)/handoff.sig
	python3 scripts/handoff_views.py --engine-dir $(ENGINE) --top-dir $(TOP) --rules $(EXTRACTION_RULES) \
	  --committed-bumps signoff/nlf_top.bumps.toml --no-arc $(MODEL_UNTIMED) --out $(HANDOFF)
