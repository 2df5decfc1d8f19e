# CHECKS OF THE 1.1 TOP
# The 1.0 top's checks again, on the ECO's routed database. Every result goes
# to folders of its own, so that 1.0's stay as they are.
ECO_FLAT := $(ANALYSIS)/flat_eco
ECO_CHECKS = $(CHECKS)/nlf_top_eco
ECO_FLAT_RECORDS := $(foreach run,func_SS func_FF shift_SS shift_FF,$(ECO_FLAT)/$(run)_record.txt)
START_FLAT := $(ANALYSIS)/flat_6_final
ECO_TOP_LEFS = $(KIT_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(ENGINE)/nlf_engine.lef

.PHONY: eco-checks eco-flat-timing eco-clock-arrival eco-hold-slvt eco-layout-gate eco-floorplan-check eco-picture

eco-checks: eco-flat-timing eco-clock-arrival eco-hold-slvt eco-scan eco-eq eco-eq-fault eco-layout-gate \
  eco-floorplan-check eco-picture

# FLAT TIMING
# $(call eco_flat_run,MODE,CORNER)
define eco_flat_run
$(ECO_FLAT)/$(1)_$(2).sig: FORCE $(ECO)/6_final.v $(ECO)/6_final.spef $(ENGINE)/6_final.v $(ENGINE)/6_final.spef
	$$(call signature,$$@,$(ECO)/6_final.v $(ECO)/6_final.spef $(ENGINE)/6_final.v $(ENGINE)/6_final.spef \
	  constraints/nlf_top.$(1).sdc $(FLAT_SCRIPTS),$$(TOOL_VERSIONS) $(2) 1)

$(ECO_FLAT)/$(1)_$(2)_record.txt: $(ECO_FLAT)/$(1)_$(2).sig
	@echo "flat timing $(1) $(2) of the ECO top"
	@MODE=$(1) CORNER=$(2) SDC_FILE=constraints/nlf_top.$(1).sdc OUT_DIR=$(ECO_FLAT) TOP_TREE=1 \
	TOP_NETLIST=$(ECO)/6_final.v TOP_SPEF=$(ECO)/6_final.spef \
	ENGINE_NETLIST=$(ENGINE)/6_final.v ENGINE_SPEF=$(ENGINE)/6_final.spef \
	LEFS="$$(FLAT_LEFS)" LIBS="$$(call flat_libs,$(2))" \
	$$(call run_layout,scripts/flat_timing.tcl,$(ECO_FLAT)/$(1)_$(2).log)
	@cat $$@
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call eco_flat_run,$(mode),$(corner)))))

eco-flat-timing: $(ECO_FLAT_RECORDS) $(foreach run,func_SS func_FF shift_SS shift_FF,$(START_FLAT)/$(run)_record.txt)
	python3 scripts/flat_slack.py --before $(START_FLAT) --after $(ECO_FLAT)

$(ECO_FLAT)/clock_SS.csv: $(ECO_FLAT)/func_SS_record.txt
$(ECO_FLAT)/clock_FF.csv: $(ECO_FLAT)/func_FF_record.txt

# CLOCK ARRIVAL
# The 1.0 table stays in doc/clock_arrival.rst. Each new sink must lie within
# the spread of the 1.0 registers of its clock, both read from the ECO's run,
# because its extraction moves most top sinks by about a picosecond. The new
# west port register is also held to the port registers' mean.
.PRECIOUS: doc/clock_arrival_1v1.rst
eco-clock-arrival: doc/clock_arrival_1v1.rst

doc/clock_arrival_1v1.rst: FORCE $(ECO_FLAT)/clock_SS.csv $(ECO_FLAT)/clock_FF.csv $(ECO_FLAT)/func_SS_record.txt \
  $(START_FLAT)/clock_SS.csv $(START_FLAT)/clock_FF.csv $(ECO)/eco_cells.txt
	python3 scripts/clock_arrival.py --arrivals $(ECO_FLAT)/clock_SS.csv $(ECO_FLAT)/clock_FF.csv \
	  --record $(ECO_FLAT)/func_SS_record.txt --stage "6_final of the 1.1 ECO" --out $@
	python3 scripts/eco_clock_sinks.py --cells $(ECO)/eco_cells.txt \
	  --arrivals $(ECO_FLAT)/clock_SS.csv $(ECO_FLAT)/clock_FF.csv \
	  --start $(START_FLAT)/clock_SS.csv $(START_FLAT)/clock_FF.csv \
	  --period-sdc constraints/nlf_top.func.sdc --append $@

# HOLD BUFFERS AND SLVT
eco-hold-slvt: $(ECO)/6_final.def
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/hold_slvt.py --design nlf_top --def $(ECO)/6_final.def --hold-name '$(HOLD_BUFFER_NAME)' \
	  --lef $(ECO_TOP_LEFS) > $(ECO_CHECKS)/hold_slvt.txt; status=$$?; cat $(ECO_CHECKS)/hold_slvt.txt; exit $$status

# ROUTED LAYOUT
# The ECO stage records its router violations in eco_cells.txt, and the final
# stage the slack of every scene.
eco-layout-gate: $(ECO)/6_final.def $(ECO)/eco_cells.txt $(ECO)/6_final_record.txt
	@mkdir -p $(ECO_CHECKS)
	@DEF=$(ECO)/6_final.def RESULT=$(ECO_CHECKS)/layout.txt LEFS="$(ECO_TOP_LEFS)" \
	$(call run_picture,scripts/routed_gate.tcl,$(ECO_CHECKS)/layout.log)
	@cat $(ECO_CHECKS)/layout.txt
	python3 scripts/flow_gate.py --level nlf_top --record $(ECO)/eco_cells.txt --record $(ECO)/6_final_record.txt \
	  --layout $(ECO_CHECKS)/layout.txt

# The floorplan rules hold for the routed ECO top, which has no placed stage.
eco-floorplan-check: $(ECO)/6_final.def
	python3 scripts/check_floorplan.py --design nlf_top --def $(ECO)/6_final.def \
	  --settings flow/nlf_top/settings.tcl --lef $(ECO_TOP_LEFS)

# PICTURE
# The top with every cell that the ECO added marked, from the routed DEF.
ECO_PICTURE ?= $(ECO_CHECKS)/eco_top.png
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO)/6_final.def $(ECO)/eco_cells.txt scripts/eco_picture.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_picture.py --def $(ECO)/6_final.def --lef $(ECO_TOP_LEFS) --cells $(ECO)/eco_cells.txt --out $@
