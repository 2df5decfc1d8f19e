SIMULATOR := poppy
CELL_MODELER := yosys

CHECKS ?= build/checks
CHECK_LIBS = $(SS_LIBS) $(call macro_libs,$(ENGINE_MACROS) $(TOP_MACROS))

.PHONY: own-checks check-weight-path check-hold-slvt check-hold-slvt-engine check-hold-slvt-top \
        check-scan check-scan-engine check-scan-top check-reset-x

own-checks: check-weight-path check-hold-slvt check-scan check-reset-x

# WEIGHT PATH
WEIGHT_TOP_NETLIST ?= $(TOP)/synth.v
WEIGHT_ENGINE_NETLIST ?= $(ENGINE)/synth.v

check-weight-path: $(WEIGHT_TOP_NETLIST) $(WEIGHT_ENGINE_NETLIST)
	python3 scripts/weight_path.py --top $(WEIGHT_TOP_NETLIST) --engine $(WEIGHT_ENGINE_NETLIST) --lib $(CHECK_LIBS)

# HOLD BUFFERS AND SLVT
HOLD_STAGE ?= 6_final
ENGINE_HOLD_DEF ?= $(ENGINE)/$(HOLD_STAGE).def
TOP_HOLD_DEF ?= $(TOP)/$(HOLD_STAGE).def

check-hold-slvt: check-hold-slvt-engine check-hold-slvt-top

check-hold-slvt-engine: $(ENGINE)/$(HOLD_STAGE).odb
	python3 scripts/hold_slvt.py --design nlf_engine --def $(ENGINE_HOLD_DEF) --hold-name '$(HOLD_BUFFER_NAME)' \
	  --lef $(KIT_LEFS) $(call macro_lefs,$(ENGINE_MACROS))

check-hold-slvt-top: $(TOP)/$(HOLD_STAGE).odb
	python3 scripts/hold_slvt.py --design nlf_top --def $(TOP_HOLD_DEF) --hold-name '$(HOLD_BUFFER_NAME)' \
	  --lef $(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(ENGINE)/nlf_engine.lef

# SCAN SHIFT SIMULATION
# Each level's final routed netlist, the one that is handed off, is simulated
# as written. Cell models come from the slow Liberty at run time, and the fill,
# decap and taps in it from empty modules written from the kit's LEF. The clock
# gate, which Liberty describes by a state table, and the SRAMs take the
# bench's models.
ENGINE_SCAN_NETLIST ?= $(ENGINE)/6_final.v
TOP_SCAN_NETLIST ?= $(TOP)/6_final.v
SCAN_MODELS = $(CHECKS)/cells.v $(CHECKS)/physical_cells.v tb/models/ICGx1_ASAP7_75t_R.sv tests/scan/clock_gate_cells.sv \
  $(foreach macro,$(ENGINE_MACROS) $(TOP_MACROS),tb/models/$(macro).sv)
SCAN_OPTIONS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -j $(THREADS)

$(CHECKS)/cells.sig: FORCE
	$(call signature,$@,$(SS_LIBS),$(shell $(CELL_MODELER) -V))

$(CHECKS)/cells.v: $(CHECKS)/cells.sig
	@echo "$(notdir $@)"
	@$(CELL_MODELER) -q -p "$(foreach lib,$(SS_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(CHECKS)/cells.log 2>&1 || { tail -20 $(CHECKS)/cells.log; exit 1; }

$(CHECKS)/physical_cells.sig: FORCE
	$(call signature,$@,$(KIT_LEFS) scripts/physical_cells.py,)

$(CHECKS)/physical_cells.v: $(CHECKS)/physical_cells.sig
	python3 scripts/physical_cells.py --lef $(KIT_LEFS) --out $@

# $(call scan_shift,DESIGN,NETLISTS,DEFINES,CHAINS,BLOCK_NETLISTS)
define scan_shift
	@rm -rf $(CHECKS)/$(1)/scan && mkdir -p $(CHECKS)/$(1)/scan
	@$(SIMULATOR) verilate $(SCAN_OPTIONS) $(3) --Mdir $(CHECKS)/$(1)/scan/obj tests/scan/scan_shift_tb.sv $(2) $(SCAN_MODELS) \
	  > $(CHECKS)/$(1)/scan/build.log 2>&1 || { tail -20 $(CHECKS)/$(1)/scan/build.log; exit 1; }
	python3 scripts/scan_shift.py --design $(1) --netlist $(firstword $(2)) --block $(5) --chains $(4) --lib $(CHECK_LIBS) \
	  --lef $(KIT_LEFS) --run "$(CHECKS)/$(1)/scan/obj/Vscan_shift_tb +cycles={cycles} +log={log}" --log $(CHECKS)/$(1)/scan/shift.log
endef

check-scan: check-scan-engine check-scan-top

check-scan-engine: $(ENGINE_SCAN_NETLIST) $(CHECKS)/cells.v $(CHECKS)/physical_cells.v
	$(call scan_shift,nlf_engine,$(ENGINE_SCAN_NETLIST),,8,)

# The top runs with the engine's final netlist in all four engines.
check-scan-top: $(TOP_SCAN_NETLIST) $(ENGINE_SCAN_NETLIST) $(CHECKS)/cells.v $(CHECKS)/physical_cells.v
	$(call scan_shift,nlf_top,$(TOP_SCAN_NETLIST) $(ENGINE_SCAN_NETLIST),-DLEVEL_TOP,40,$(ENGINE_SCAN_NETLIST))

# FOUR-STATE RESET
# The resets run with X on west_data[95] and CONTROL never written, as a
# sender and host that never use the filter-off leave them, then the off cases.
RESET_X_TESTS ?= reset_min,bit95=x core_reset,bit95=x off_blocks off_window

check-reset-x:
	python3 scripts/reset_x.py --tests $(RESET_X_TESTS) --log-dir $(CHECKS)/reset_x \
	  --run "$(SIMULATOR) sim -f tb/bench.f --top nlf_tb --seed 1 --threads $(THREADS) +test={test}"
