# RELEASE 1.1 TOP: SCAN SHIFT AND EQUIVALENCE
# The ECO top as routed, against the patched sources, in folders of its own.
ECO_SCAN_NETLIST ?= $(ECO)/6_final.v
ECO_EQ_NETLIST ?= $(ECO)/6_final.v
EQ_ECO := $(EQ)/nlf_top_eco
EQ_ECO_LAYOUT := $(EQ)/nlf_top_eco_layout
EQ_ECO_FAULT := $(EQ)/nlf_top_eco_fault

.PHONY: eco-scan eco-eq eco-eq-fault

# SCAN SHIFT
# All 40 chains of the top, with the engine's final netlist in all four
# engines, as check-scan-top runs the 1.0 top.
eco-scan: $(ECO_SCAN_NETLIST) $(ENGINE_SCAN_NETLIST) $(CHECKS)/cells.v $(CHECKS)/physical_cells.v
	@rm -rf $(ECO_CHECKS)/scan && mkdir -p $(ECO_CHECKS)/scan
	@$(SIMULATOR) verilate $(SCAN_OPTIONS) -DLEVEL_TOP --Mdir $(ECO_CHECKS)/scan/obj tests/scan/scan_shift_tb.sv \
	  $(ECO_SCAN_NETLIST) $(ENGINE_SCAN_NETLIST) $(SCAN_MODELS) \
	  > $(ECO_CHECKS)/scan/build.log 2>&1 || { tail -20 $(ECO_CHECKS)/scan/build.log; exit 1; }
	python3 scripts/scan_shift.py --design nlf_top --netlist $(ECO_SCAN_NETLIST) --block $(ENGINE_SCAN_NETLIST) \
	  --chains 40 --lib $(CHECK_LIBS) --lef $(KIT_LEFS) \
	  --run "$(ECO_CHECKS)/scan/obj/Vscan_shift_tb +cycles={cycles} +log={log}" --log $(ECO_CHECKS)/scan/shift.log \
	  > $(ECO_CHECKS)/scan/result.txt; status=$$?; cat $(ECO_CHECKS)/scan/result.txt; exit $$status

# EQUIVALENCE
# As for the 1.0 top, in two links, because the tree builder copies the clock
# gates: the patched RTL against the ECO's synthesis, then that synthesis
# against the routed ECO netlist, register by register with cloned gates.
$(EQ_ECO)/stages.sig: FORCE $(ECO_SRC)/applied
	$(call signature,$@,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) tools/synth_stages.tcl tools/eco_checks.mk constraints/nlf_top.func.sdc,$(TOOL_VERSIONS) $(SS_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

# The hints hold only for the netlist that they were written with, so the
# synthesis of this run must equal the ECO's own, byte for byte.
$(EQ_ECO)/in/stages/ladder.txt: $(EQ_ECO)/stages.sig
	@echo "stages nlf_top, release 1.1"
	@rm -rf $(EQ_ECO)/in/stages $(EQ_ECO)/synth && mkdir -p $(EQ_ECO)/in/stages $(EQ_ECO)/synth
	@DESIGN=nlf_top OUT_DIR=$(EQ_ECO)/synth STAGES_DIR=$(EQ_ECO)/in/stages SYNTH_SCRIPT=$(SYNTH_SCRIPT) \
	SDC_FILE=constraints/nlf_top.func.sdc RTL_FILES="$(ECO_RTL_FILES)" BLACKBOXES="nlf_engine" \
	SLOW_LIBS="$(SS_LIBS)" MACRO_LIBS="$(call macro_libs,$(TOP_MACROS))" KIT_LEFS="$(KIT_LEFS)" \
	DONT_USE="$(DONT_USE)" TIE_LOW="$(TIE_LOW)" TIE_HIGH="$(TIE_HIGH)" \
	THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTHESIS) tools/synth_stages.tcl > $(EQ_ECO)/stages.log 2>&1 || { tail -20 $(EQ_ECO)/stages.log; exit 1; }
	@test -s $@
	@cmp -s $(EQ_ECO)/synth/synth.v $(ECO)/synth.v || { echo "stages: the synthesis differs from $(ECO)/synth.v"; exit 1; }

$(EQ_ECO)/ref.sig: FORCE $(ECO_SRC)/applied
	$(call signature,$@,$(ECO_RTL_FILES) tools/eco_checks.mk,$(TOOL_VERSIONS) $(SS_LIBS) $(call macro_libs,$(TOP_MACROS)) nlf_engine)

$(EQ_ECO)/in/ref.v: $(EQ_ECO)/ref.sig
	@echo "reference nlf_top, release 1.1"
	@mkdir -p $(dir $@)
	@$(SYNTHESIS) ref --top nlf_top $(foreach lib,$(SS_LIBS) $(call macro_libs,$(TOP_MACROS)),--lib $(lib)) --blackbox nlf_engine \
	  --remove-port scan_out --findings $(EQ_ECO)/ref_findings.txt -o $@ $(ECO_RTL_FILES) \
	  > $(EQ_ECO)/ref.log 2>&1 || { tail -20 $(EQ_ECO)/ref.log; exit 1; }
	@touch $@.boxes

ECO_EQ_INPUTS = $(EQ_ECO)/in/ref.v $(EQ_ECO)/in/stages/ladder.txt $(ECO)/synth.v $(ECO_EQ_NETLIST)

# $(call eco_layout_inputs,RUN)
define eco_layout_inputs
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(EQ_ECO)/in/ref.v.boxes $(1)/in/
	@python3 scripts/strip_netlist.py $(ECO)/synth.v $(1)/in/placed.v --top nlf_top --remove-port scan_out
	@python3 scripts/strip_netlist.py $(ECO_EQ_NETLIST) $(1)/in/net.v --top nlf_top --remove-port scan_out
endef

eco-eq: $(ECO_EQ_INPUTS)
	@python3 scripts/strip_netlist.py $(ECO)/synth.v $(EQ_ECO)/in/net.v --top nlf_top --remove-port scan_out
	$(call top_job,$(EQ_ECO))
	$(call run_check,$(EQ_ECO),0)
	$(call eco_layout_inputs,$(EQ_ECO_LAYOUT))
	$(call top_layout_job,$(EQ_ECO_LAYOUT))
	$(call run_check,$(EQ_ECO_LAYOUT),0)

# Two faults, each in a copy of the routed netlist, so the second link has to
# find them: the first XOR2 of the netlist made an XNOR2, and the first AND2
# that the ECO added made an OR2.
EQ_ECO_GATE_FAULT := $(EQ)/nlf_top_eco_fault_gate

# $(call plant_eco_fault,NETLIST)
define plant_eco_fault
	@sed -i '0,/^ AND2x2_\(ASAP7_75t_[A-Z]*\) eco_g/s// OR2x2_\1 FAULT eco_g/' $(1)
	@grep -m1 " FAULT eco_g" $(1) && sed -i 's/ FAULT eco_g/ eco_g/' $(1)
endef

eco-eq-fault: $(ECO_EQ_INPUTS)
	$(call eco_layout_inputs,$(EQ_ECO_FAULT))
	$(call plant_fault,$(EQ_ECO_FAULT)/in/net.v)
	$(call top_layout_job,$(EQ_ECO_FAULT))
	$(call run_fault_check,$(EQ_ECO_FAULT))
	$(call eco_layout_inputs,$(EQ_ECO_GATE_FAULT))
	$(call plant_eco_fault,$(EQ_ECO_GATE_FAULT)/in/net.v)
	$(call top_layout_job,$(EQ_ECO_GATE_FAULT))
	$(call run_fault_check,$(EQ_ECO_GATE_FAULT))
