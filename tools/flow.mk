SYNTHESIS := gatesyn
LAYOUT := laypnr
PICTURE := openroad
GDS_MERGE := klayout

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= 2

# Versions are part of every stage's signature, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1 | head -1) $(shell $(LAYOUT) --version 2>&1 | head -1) $(shell $(PICTURE) -version 2>&1 | head -1)

# $(call run_synthesis,DESIGN,OUT_DIR,SDC,RTL_FILES,BLACKBOXES,MACRO_LIBS)
define run_synthesis
	@mkdir -p $(2)
	@echo "synthesis $(1)"
	@DESIGN=$(1) OUT_DIR=$(2) SDC_FILE=$(3) RTL_FILES="$(4)" BLACKBOXES="$(5)" \
	SLOW_LIBS="$(SS_LIBS)" MACRO_LIBS="$(6)" KIT_LEFS="$(KIT_LEFS)" \
	DONT_USE="$(DONT_USE)" TIE_LOW="$(TIE_LOW)" TIE_HIGH="$(TIE_HIGH)" \
	THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTHESIS) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(2)/synth.log || true
endef

# $(call run_layout,SCRIPT,LOG)
define run_layout
	$(LAYOUT) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call run_picture,SCRIPT,LOG)
define run_picture
	QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# $(call run_gds,DEF,LEFS,CELL_GDS,EMPTY_CELLS,OUT,LOG)
define run_gds
	$(GDS_MERGE) -zz -r flow/gds.py -rd def_file=$(1) -rd lefs="$(2)" -rd cells="$(3)" -rd empty="$(4)" -rd out=$(5) \
	  -rd tech=$(KIT)/KLayout/asap7.lyt > $(6) 2>&1 || { tail -20 $(6); exit 1; }
endef
