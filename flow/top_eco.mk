# RELEASE 1.1 ECO
# The 1.0 sources stay as they are. The patches in eco/ apply to a copy, and
# the ECO stage edits the routed 1.0 top into the 1.1 top.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO := $(BUILD)/nlf_top_eco
ECO_RTL_FILES = $(ECO_SRC)/rtl/nlf_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-sources synth-eco
eco-sources: $(ECO_SRC)/applied

build/eco/src.sig: FORCE
	$(call signature,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv model/*.py)) $(ECO_PATCHES),)

$(ECO_SRC)/applied: build/eco/src.sig
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@echo "$(ECO_PATCHES)" > $@

synth-eco: $(ECO)/synth.v

$(ECO)/synth.sig: FORCE $(ECO_SRC)/applied
	$(call signature,$@,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) constraints/nlf_top.func.sdc,$(TOOL_VERSIONS) $(SS_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

$(ECO)/synth.v: $(ECO)/synth.sig
	$(call run_synthesis,nlf_top,$(ECO),constraints/nlf_top.func.sdc,$(ECO_RTL_FILES),nlf_engine,$(call macro_libs,$(TOP_MACROS)))
	@cat $(ECO)/synth_record.txt

# FUNCTIONAL PATCH
ECO_PATCH_LIBS = $(SS_LIBS) $(call macro_libs,$(TOP_MACROS)) $(ENGINE)/nlf_engine_SS.lib

$(ECO)/patch.sig: FORCE $(ECO)/synth.v $(TOP)/6_final.odb
	$(call signature,$@,$(ECO)/synth.v $(TOP)/6_final.v scripts/eco_patch.py $(ECO_PATCH_LIBS),$(shell z3 --version 2>&1))

$(ECO)/patch.tcl: $(ECO)/patch.sig
	python3 scripts/eco_patch.py --new $(ECO)/synth.v --routed $(TOP)/6_final.v --lib $(ECO_PATCH_LIBS) \
	  --inserted 'scan_out*' --out $@ --report $(ECO)/patch_report.txt

# ECO ON THE ROUTED 1.0 TOP
.PHONY: eco-top
eco-top: $(ECO)/6_final.odb $(ECO)/6_final.gds

$(ECO)/eco.sig: FORCE $(ECO)/patch.tcl
	$(call signature,$@,$(ECO)/patch.tcl $(TOP)/6_final.odb $(TOP)/6_final.spef $(wildcard flow/nlf_top_eco/*.tcl) $(BACKEND_COMMON) \
	  $(wildcard flow/nlf_top/*.tcl) constraints/nlf_top.func.sdc constraints/nlf_top.shift.sdc,$(TOOL_VERSIONS))

$(ECO)/5_3_eco.odb: $(ECO)/eco.sig
	@echo "$(notdir $@)"
	@$(call layout_env,nlf_top,$(TOP_MACROS),$(ENGINE)/nlf_engine.lef,$(ENGINE)/nlf_engine_SS.lib) \
	$(call scene_env,nlf_top,$(call macro_libs,$(TOP_MACROS)) $(ENGINE)/nlf_engine_FF.lib) \
	OUT_DIR=$(ECO) SETTINGS=flow/nlf_top_eco/settings.tcl START_ODB=$(TOP)/6_final.odb START_SPEF=$(TOP)/6_final.spef EDITS=$(ECO)/patch.tcl \
	$(call run_layout,flow/nlf_top_eco/eco.tcl,$(ECO)/eco.log)
	@cat $(ECO)/eco_cells.txt | grep -v "^cell"

$(ECO)/final.sig: FORCE $(ECO)/5_3_eco.odb
	$(call signature,$@,$(ECO)/5_3_eco.odb flow/final.tcl $(BACKEND_COMMON) $(wildcard flow/nlf_top/*.tcl) \
	  constraints/nlf_top.func.sdc constraints/nlf_top.shift.sdc,$(TOOL_VERSIONS))

$(ECO)/6_final.odb: $(ECO)/final.sig
	@echo "$(notdir $@)"
	@$(call layout_env,nlf_top,$(TOP_MACROS),$(ENGINE)/nlf_engine.lef,$(ENGINE)/nlf_engine_SS.lib) \
	$(call scene_env,nlf_top,$(call macro_libs,$(TOP_MACROS)) $(ENGINE)/nlf_engine_FF.lib) \
	OUT_DIR=$(ECO) $(call run_layout,flow/final.tcl,$(ECO)/final.log)
	@cat $(ECO)/6_final_record.txt

$(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO)/6_final.func.sdc $(ECO)/6_final.shift.sdc: $(ECO)/6_final.odb

$(ECO)/gds.sig: FORCE $(ECO)/6_final.odb $(ENGINE)/6_final.gds
	$(call signature,$@,$(ECO)/6_final.def flow/gds.py $(ENGINE)/6_final.gds,$(TOOL_VERSIONS) $(KIT_GDS))

$(ECO)/6_final.gds: $(ECO)/gds.sig
	@echo "$(notdir $@)"
	@$(call run_gds,$(ECO)/6_final.def,$(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(ENGINE)/nlf_engine.lef,$(KIT_GDS) $(ENGINE)/6_final.gds,fakeram.*|fakeregfile.*,$@,$(ECO)/gds.log)

# ENGINE OF RELEASE 1.0
# The ECO leaves the engine as it is. Its layout and views are held to the
# digests of the 1.0 build (GDS date stamps zeroed), so its 1.0 sign-off stands.
ENGINE_RELEASED := $(foreach file,synth.v 6_final.def 6_final.v 6_final.spef 6_final.func.sdc 6_final.shift.sdc \
  6_final.gds nlf_engine.lef nlf_engine_SS.lib nlf_engine_TT.lib nlf_engine_FF.lib,$(ENGINE)/$(file))

.PHONY: engine-digests engine-unchanged
engine-digests: $(ENGINE_RELEASED)
	python3 scripts/view_hashes.py $(ENGINE_RELEASED) --out runs/release_1v0_engine.sha256

engine-unchanged: $(ENGINE_RELEASED)
	python3 scripts/view_hashes.py --check runs/release_1v0_engine.sha256

# HAND-OFF OF RELEASE 1.1
# The 1.1 top's views come from the ECO database. The bump sites and the
# engine's views are those of 1.0.
HANDOFF_ECO ?= build/handoff_1v1
HANDOFF_ECO_SOURCES = $(ENGINE_VIEWS) $(ECO)/bump_sites.txt \
  $(foreach file,6_final.v 6_final.spef 6_final.func.sdc 6_final.shift.sdc 6_final.gds,$(ENGINE)/$(file)) \
  $(foreach file,6_final.def 6_final.v 6_final.spef 6_final.func.sdc 6_final.shift.sdc 6_final.gds,$(ECO)/$(file))

$(ECO)/bump_sites.txt: $(TOP)/bump_sites.txt
	cp $< $@

$(HANDOFF_ECO)/handoff.sig: FORCE $(HANDOFF_ECO_SOURCES)
	$(call signature,$@,$(HANDOFF_ECO_SOURCES) $(EXTRACTION_RULES) signoff/nlf_top.bumps.toml scripts/handoff_views.py scripts/netlist.py,$(MODEL_UNTIMED))

$(HANDOFF_ECO)/manifest.csv: $(HANDOFF_ECO)/handoff.sig
	python3 scripts/handoff_views.py --engine-dir $(ENGINE) --top-dir $(ECO) --rules $(EXTRACTION_RULES) \
	  --committed-bumps signoff/nlf_top.bumps.toml --no-arc $(MODEL_UNTIMED) --out $(HANDOFF_ECO)
