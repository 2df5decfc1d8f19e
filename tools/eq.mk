EQUIVALENCE := eqcheck

EQ ?= build/eq
EQ_WALL ?= 3600
EQ_THREADS ?= $(THREADS)

.PHONY: eq eq-engine eq-top eq-fault eq-fault-engine eq-fault-top

eq: eq-engine eq-top

# NETLISTS UNDER CHECK
# The engine is checked as routed. The top is checked at its latest layout
# stage on disk, unless TOP_EQ_STAGE names one.
LAYOUT_STAGES := 6_final 5_2_route 5_1_grt 4_cts 3_place
latest_stage = $(firstword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(1)/$(stage).odb),$(stage))) 3_place)
ENGINE_EQ_STAGE ?= 6_final
TOP_EQ_STAGE ?= $(call latest_stage,$(TOP))

# The final stage writes its own netlist. Earlier stages are written from
# their database, without taps, decaps and fill.
stage_netlist = $(if $(filter 6_final,$(3)),$(2)/6_final.v,$(EQ)/netlists/$(1)/$(3).v)

$(EQ)/netlists/%.v: FORCE $(BUILD)/%.odb
	@mkdir -p $(dir $@)
	@ODB=$(BUILD)/$*.odb NETLIST=$@ $(call run_layout,scripts/write_netlist.tcl,$(EQ)/netlists/$*.log)

# Files that the checker reads must not lie behind a link, and must lie in a
# folder below the one it runs in.
EQ_LIBS = $(realpath $(SS_LIBS))

# $(call reference_stages,DESIGN,SDC,BLACKBOXES,MACRO_LIBS)
# The flow's synthesis again, in a folder of its own, for the hints in its
# inner stages. Its netlist is not used.
define reference_stages
$(EQ)/$(1)/stages.sig: FORCE
	$$(call signature,$$@,$$(RTL_FILES) $$(SYNTH_SCRIPT) tools/synth_stages.tcl tools/eq.mk $(2),$$(TOOL_VERSIONS) $$(SS_LIBS) $$(DONT_USE) $$(SYNTH_EFFORT))

$(EQ)/$(1)/in/stages/ladder.txt: $(EQ)/$(1)/stages.sig
	@echo "stages $(1)"
	@rm -rf $(EQ)/$(1)/in/stages $(EQ)/$(1)/synth && mkdir -p $(EQ)/$(1)/in/stages $(EQ)/$(1)/synth
	@DESIGN=$(1) OUT_DIR=$(EQ)/$(1)/synth STAGES_DIR=$(EQ)/$(1)/in/stages SYNTH_SCRIPT=$$(SYNTH_SCRIPT) \
	SDC_FILE=$(2) RTL_FILES="$$(RTL_FILES)" BLACKBOXES="$(3)" \
	SLOW_LIBS="$$(SS_LIBS)" MACRO_LIBS="$(4)" KIT_LEFS="$$(KIT_LEFS)" \
	DONT_USE="$$(DONT_USE)" TIE_LOW="$$(TIE_LOW)" TIE_HIGH="$$(TIE_HIGH)" \
	THREADS=$$(FLOW_THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$$(SIGNOFF_SDC_DIR) \
	$$(SYNTHESIS) tools/synth_stages.tcl > $(EQ)/$(1)/stages.log 2>&1 || { tail -20 $(EQ)/$(1)/stages.log; exit 1; }
	@test -s $$@

$(EQ)/$(1)/ref.sig: FORCE
	$$(call signature,$$@,$$(RTL_FILES) tools/eq.mk,$$(TOOL_VERSIONS) $$(SS_LIBS) $(4) $(3))

# The scan outputs are left out, because the chains are stitched in layout
# and the RTL ties them to 0.
$(EQ)/$(1)/in/ref.v: $(EQ)/$(1)/ref.sig
	@echo "reference $(1)"
	@mkdir -p $$(dir $$@)
	@$$(SYNTHESIS) ref --top $(1) $$(foreach lib,$$(SS_LIBS) $(4),--lib $$(lib)) $$(foreach box,$(3),--blackbox $$(box)) \
	  --remove-port scan_out --findings $(EQ)/$(1)/ref_findings.txt -o $$@ $$(RTL_FILES) \
	  > $(EQ)/$(1)/ref.log 2>&1 || { tail -20 $(EQ)/$(1)/ref.log; exit 1; }
	@touch $$@.boxes
endef

# $(call job,RUN,DESIGN,MACRO_LIBS,CLOCKS,RESETS,RESET_CYCLES,MORE_KEYS)
# Without RESETS the proof starts from any power-up state. scan_en is held at
# 0, so the stitched chains and the test enables of the clock gates stay
# closed.
define job
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: [$(call yaml_list,$(EQ_LIBS) $(realpath $(3)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call yaml_list,$(4))]"; \
	   $(if $(5),echo "reset: {$(subst =,: ,$(call yaml_list,$(addsuffix =0,$(5))))}";) \
	   $(if $(5),echo "reset_cycles: $(6)";) \
	   echo "constants: {scan_en: 0}"; \
	   $(foreach key,$(7),echo "$(subst =,: ,$(key))";) \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQ_WALL)"; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: check.log"; } > $(1)/job.yaml
endef
comma := ,
space := $(subst ,, )
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# $(call run_check,RUN,EXPECTED_EXIT)
# Only exit 0 is a pass. An open proof (2) fails like a difference (1).
define run_check
	@rm -f $(1)/report.json $(1)/check.log
	@cd $$(realpath $(1)) && start=$$(date +%s) && \
	{ $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E "Verdict|diagnosis" run.log | cut -c1-400; \
	echo "$(notdir $(1)) exit $$status in $$seconds s" | tee record.txt; \
	test $$status -eq $(2)
endef

# $(call run_fault_check,RUN)
define run_fault_check
	@rm -f $(1)/report.json $(1)/check.log
	@cd $$(realpath $(1)) && start=$$(date +%s) && \
	{ $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(notdir $(1)) exit $$status in $$seconds s" | tee record.txt; \
	cd $(CURDIR) && python3 tools/fault_found.py $(1) $$status
endef

# $(call plant_fault,NETLIST)
# The check on a copy of the netlist with its first XOR2 turned into an XNOR2
# must find the difference.
define plant_fault
	@sed -i '0,/^ XOR2x2_\(ASAP7_75t_[A-Z]*\) /s// XNOR2x2_\1 FAULT /' $(1)
	@grep -m1 " FAULT " $(1) && sed -i 's/ FAULT / /' $(1)
endef

# $(call fault_copy,RUN,FAULT_RUN,DESIGN,NETLIST)
define fault_copy
	@rm -rf $(2) && mkdir -p $(2)/in
	@cp -r $(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/stages $(2)/in/
	@python3 scripts/strip_netlist.py $(4) $(2)/in/net.v --top $(3) --remove-port scan_out
	$(call plant_fault,$(2)/in/net.v)
endef

# ENGINE
$(eval $(call reference_stages,nlf_engine,constraints/nlf_engine.func.sdc,,$(call macro_libs,$(ENGINE_MACROS))))

ENGINE_EQ_NETLIST ?= $(call stage_netlist,nlf_engine,$(ENGINE),$(ENGINE_EQ_STAGE))
ENGINE_EQ_INPUTS = $(ENGINE)/$(ENGINE_EQ_STAGE).odb $(filter $(EQ)/%,$(ENGINE_EQ_NETLIST)) \
	$(EQ)/nlf_engine/in/ref.v $(EQ)/nlf_engine/in/stages/ladder.txt

# Two cycles of reset, so that the flops behind a clock gate, whose latch
# powers up unknown, see at least one reset edge.
engine_job = $(call job,$(1),nlf_engine,$(call macro_libs,$(ENGINE_MACROS)),clk,rst_n,2)

eq-engine: $(ENGINE_EQ_INPUTS)
	@python3 scripts/strip_netlist.py $(ENGINE_EQ_NETLIST) $(EQ)/nlf_engine/in/net.v --top nlf_engine --remove-port scan_out
	$(call engine_job,$(EQ)/nlf_engine)
	$(call run_check,$(EQ)/nlf_engine,0)

eq-fault-engine: $(ENGINE_EQ_INPUTS)
	$(call fault_copy,$(EQ)/nlf_engine,$(EQ)/nlf_engine_fault,nlf_engine,$(ENGINE_EQ_NETLIST))
	$(call engine_job,$(EQ)/nlf_engine_fault)
	$(call run_check,$(EQ)/nlf_engine_fault,1)

# TOP
# The engine is a black box, compared at its pins. With two clocks the pulse
# and crossing guards are off.
$(eval $(call reference_stages,nlf_top,constraints/nlf_top.func.sdc,nlf_engine,$(call macro_libs,$(TOP_MACROS))))

TOP_EQ_NETLIST ?= $(call stage_netlist,nlf_top,$(TOP),$(TOP_EQ_STAGE))
TOP_PLACED_NETLIST = $(EQ)/netlists/nlf_top/3_place.v

TOP_EQ_INPUTS = $(TOP)/$(TOP_EQ_STAGE).odb $(TOP)/3_place.odb $(filter $(EQ)/%,$(TOP_EQ_NETLIST) $(TOP_PLACED_NETLIST)) \
	$(EQ)/nlf_top/in/ref.v $(EQ)/nlf_top/in/stages/ladder.txt
top_job = $(call job,$(1),nlf_top,$(call macro_libs,$(TOP_MACROS)),clk ring_clk,,,control_rule=off)

# The tree builder copies the clock gates (8 become 28), and each copy powers
# up on its own, which the RTL cannot follow. A reset would open every copy,
# but with two clocks the checker counts no tick of a held reset, and under
# settle_on: each_clock its rounds count as power-up. So the top is proved in
# two links: the placed netlist against the RTL, then the later stage against
# the placed netlist, register by register. The second link takes the copies
# of a gate to power up alike, which the reset makes true.
# $(call layout_job,RUN,DESIGN,MACRO_LIBS,CLOCKS)
define layout_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: [$(call yaml_list,$(EQ_LIBS) $(realpath $(3)))]"; \
	   echo "mode: strict"; \
	   echo "cloned_gates: allow"; \
	   echo "clock: [$(call yaml_list,$(4))]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "budget_wall_s: $(EQ_WALL)"; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: check.log"; } > $(1)/job.yaml
endef
top_layout_job = $(call layout_job,$(1),nlf_top,$(call macro_libs,$(TOP_MACROS)),clk ring_clk)

# $(call layout_inputs,RUN,NETLIST)
define layout_inputs
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(EQ)/nlf_top/in/ref.v.boxes $(1)/in/
	@python3 scripts/strip_netlist.py $(TOP_PLACED_NETLIST) $(1)/in/placed.v --top nlf_top --remove-port scan_out
	@python3 scripts/strip_netlist.py $(2) $(1)/in/net.v --top nlf_top --remove-port scan_out
endef

eq-top: $(TOP_EQ_INPUTS)
	@python3 scripts/strip_netlist.py $(TOP_PLACED_NETLIST) $(EQ)/nlf_top/in/net.v --top nlf_top --remove-port scan_out
	$(call top_job,$(EQ)/nlf_top)
	$(call run_check,$(EQ)/nlf_top,0)
ifneq ($(TOP_EQ_STAGE),3_place)
	$(call layout_inputs,$(EQ)/nlf_top_layout,$(TOP_EQ_NETLIST))
	$(call top_layout_job,$(EQ)/nlf_top_layout)
	$(call run_check,$(EQ)/nlf_top_layout,0)
endif

# The fault goes into the stage under check, so it is the second link that has
# to find it.
ifeq ($(TOP_EQ_STAGE),3_place)
eq-fault-top: $(TOP_EQ_INPUTS)
	$(call fault_copy,$(EQ)/nlf_top,$(EQ)/nlf_top_fault,nlf_top,$(TOP_EQ_NETLIST))
	$(call top_job,$(EQ)/nlf_top_fault)
	$(call run_check,$(EQ)/nlf_top_fault,1)
else
eq-fault-top: $(TOP_EQ_INPUTS)
	$(call layout_inputs,$(EQ)/nlf_top_fault,$(TOP_EQ_NETLIST))
	$(call plant_fault,$(EQ)/nlf_top_fault/in/net.v)
	$(call top_layout_job,$(EQ)/nlf_top_fault)
	$(call run_fault_check,$(EQ)/nlf_top_fault)
endif

eq-fault: eq-fault-engine eq-fault-top
