include flow/settings.mk

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
OPENROAD       := openroad -exit -no_init -threads $(NUM_THREADS)
STAMPS         := $(BUILD)/stamps
LOGS           := $(BUILD)/logs
REPORTS        := $(BUILD)/reports

RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
KIT_VIEWS := $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS)
TIMING    := flow/libs.tcl $(SLOW_LIBS) $(FAST_LIBS) $(RC_TCL) $(PLATFORM_RC) $(FUNC_SDC)

SRAM_ROUTE_LEF  := $(BUILD)/sram_route.lef
SRAM_BAND_LIST  := $(BUILD)/sram_band.tsv
export SRAM_ROUTE_LEF SRAM_BAND_LIST
export DESIGN DESIGN_JSON BUILD SRAM TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS RC_TCL FUNC_SDC SHIFT_SDC
export CLOCK_PERIOD_PS DONT_USE_CELLS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CHANNEL_WIDTH MACRO_HALO CHANNEL_MOUTH TRACK_X_PITCH TRACK_Y_PITCH SRAM_PAIR_GAP
export SOUTH_SAMPLE_SPAN SOUTH_CLOCK_SPAN SOUTH_BEAM_SPAN WEST_SPAN_MARGIN PIN_LAYER_SOUTH PIN_LAYER_WEST
export SCAN_CHAINS STRAP_WIDTH STRAP_PITCH
export SIGNAL_LAYERS PLACE_DENSITY GPL_TIMING_DRIVEN SETUP_SLACK_MARGIN TNS_END_PERCENT BANK_REGIONS
export LANE_REGISTERS ACCUMULATOR_REGISTERS
export PLATFORM_RC
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CLOCK_TRUNK_DISTANCE SRAM_BRANCH_DISTANCE CTS_SKEW_TARGET SRAM_CLOCK_LEAD SMP_CLOCK_LAG HOLD_SLACK_MARGIN
export FINAL_INPUT
export ROUTE_LAYER_ADJUSTMENT ROUTE_CONGESTION_ITERATIONS ECO_LAYER_ADJUSTMENT ECO_CONGESTION_ITERATIONS ECO_DRIVER_BUFFER_DELAY ECO_DRIVER_BUFFER_LIMIT ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN ECO_SKEW_BUFFERS ECO_SKEW_SETUP_ROOM ECO_SKEW_HOLD_ROOM ECO_ELECTRICAL_MARGIN PYTHON ANTENNA_RATIO_MARGIN GR_ANTENNA_ITERATIONS GR_SLEW_MARGIN GR_CAP_MARGIN ANTENNA_ROUNDS DETAIL_ROUTE_END_ITER FILL_CELLS CLOCK_LAYERS RCX_RULES

.PHONY: function xcheck reset-use all synth floorplan place cts route_global route eco eco2 final gds test ci ci-flow clean FORCE

all: gds

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_4_pdn.odb
place: $(REPORTS)/place_summary.txt $(REPORTS)/place.png $(REPORTS)/place_check.txt
cts: $(REPORTS)/cts_summary.txt
route_global: $(REPORTS)/congestion.txt
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_1_eco.odb
eco2: $(BUILD)/5_2_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds $(REPORTS)/final.png

# STAMPS
# A stage reruns when the hash of its inputs and settings changes, not when a date moves.
# The stamp file is rewritten only on such a change, and each stage depends on its stamp.
define stamp
	@mkdir -p $(STAMPS)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(SLOW_LIBS),DESIGN SRAM CLOCK_PERIOD_PS DONT_USE_CELLS)

$(STAMPS)/floorplan: $(BUILD)/synth.v $(SRAM_ROUTE_LEF) FORCE
	$(call stamp,$< $(SRAM_ROUTE_LEF) $(SRAM_BAND_LIST) flow/floorplan.tcl flow/libs.tcl $(KIT_VIEWS),SRAM CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CHANNEL_WIDTH MACRO_HALO CHANNEL_MOUTH TRACK_X_PITCH TRACK_Y_PITCH SRAM_PAIR_GAP)

$(STAMPS)/pins: $(BUILD)/1_1_floorplan.odb FORCE
	$(call stamp,$< flow/pins.tcl,SOUTH_SAMPLE_SPAN SOUTH_CLOCK_SPAN SOUTH_BEAM_SPAN WEST_SPAN_MARGIN PIN_LAYER_SOUTH PIN_LAYER_WEST MACRO_HALO)

$(STAMPS)/scan: $(BUILD)/1_2_pins.odb FORCE
	$(call stamp,$< flow/scan.tcl,SCAN_CHAINS)

$(STAMPS)/pdn: $(BUILD)/1_3_scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl,SRAM STRAP_WIDTH STRAP_PITCH)

$(STAMPS)/place_global: $(BUILD)/1_4_pdn.odb FORCE
	$(call stamp,$< flow/place_global.tcl flow/bank_regions.tcl $(TIMING),SIGNAL_LAYERS PLACE_DENSITY GPL_TIMING_DRIVEN DONT_USE_CELLS BANK_REGIONS MACRO_HALO)

$(STAMPS)/place_detail: $(BUILD)/2_1_place_global.odb FORCE
	$(call stamp,$< flow/place_detail.tcl $(TIMING),SIGNAL_LAYERS DONT_USE_CELLS SETUP_SLACK_MARGIN TNS_END_PERCENT)

$(STAMPS)/cts: $(BUILD)/2_3_scan_stitch.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/repair.tcl flow/clock_wires.tcl flow/net_names.tcl $(TIMING),MACRO_HALO SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS SETUP_SLACK_MARGIN TNS_END_PERCENT HOLD_SLACK_MARGIN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CLOCK_TRUNK_DISTANCE SRAM_BRANCH_DISTANCE CTS_SKEW_TARGET SRAM_CLOCK_LEAD SMP_CLOCK_LAG)

$(STAMPS)/shift_hold: $(BUILD)/3_cts.odb FORCE
	$(call stamp,$< flow/shift_hold.tcl flow/clock_wires.tcl $(TIMING) $(SHIFT_SDC),SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS HOLD_SLACK_MARGIN)

$(STAMPS)/route_global: $(BUILD)/3_1_shift_hold.odb FORCE
	$(call stamp,$< flow/route_global.tcl flow/route_global_finish.tcl flow/clock_first.tcl flow/repair.tcl flow/clock_wires.tcl $(TIMING),SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS ROUTE_LAYER_ADJUSTMENT ROUTE_CONGESTION_ITERATIONS SETUP_SLACK_MARGIN TNS_END_PERCENT HOLD_SLACK_MARGIN ANTENNA_RATIO_MARGIN GR_ANTENNA_ITERATIONS GR_SLEW_MARGIN GR_CAP_MARGIN FILL_CELLS)

$(STAMPS)/route_detail: $(BUILD)/4_1_route_global.odb FORCE
	$(call stamp,$< flow/route_detail.tcl $(TIMING),SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS ANTENNA_RATIO_MARGIN ANTENNA_ROUNDS FILL_CELLS ROUTE_THREADS DETAIL_ROUTE_END_ITER)

ECO_STAMP_FILES := flow/eco.tcl flow/eco_extract.tcl flow/eco_shift_hold.tcl flow/eco_report.tcl flow/eco_electrical.tcl scripts/spef_redrive.py flow/repair.tcl flow/port_buffers.tcl flow/driver_buffers.tcl flow/guides.tcl flow/clock_wires.tcl $(TIMING) $(SHIFT_SDC) $(RCX_RULES) $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS)
ECO_STAMP_VARS := SRAM MACRO_HALO SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS ECO_SETUP_SLACK_MARGIN TNS_END_PERCENT ECO_HOLD_SLACK_MARGIN ECO_ELECTRICAL_MARGIN SMP_CLOCK_LAG FILL_CELLS DETAIL_ROUTE_END_ITER ECO_LAYER_ADJUSTMENT ECO_CONGESTION_ITERATIONS ECO_DRIVER_BUFFER_DELAY ECO_DRIVER_BUFFER_LIMIT ECO_SKEW_BUFFERS ECO_SKEW_SETUP_ROOM ECO_SKEW_HOLD_ROOM ANTENNA_RATIO_MARGIN ANTENNA_ROUNDS ROUTE_THREADS
$(STAMPS)/eco: $(BUILD)/5_route.odb FORCE
	$(call stamp,$< $(ECO_STAMP_FILES),$(ECO_STAMP_VARS))
$(STAMPS)/eco2: $(BUILD)/5_1_eco.odb FORCE
	$(call stamp,$< $(ECO_STAMP_FILES),$(ECO_STAMP_VARS))

$(STAMPS)/final: $(BUILD)/$(FINAL_INPUT).odb FORCE
	$(call stamp,$< flow/final.tcl flow/net_names.tcl $(SRAM_BAND_LIST) $(TIMING) $(RCX_RULES),SRAM FINAL_INPUT)

$(STAMPS)/gds: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def scripts/def2gds.py $(STREAM_MAP) $(KIT_GDS) $(TECH_LEF) $(CELL_LEFS),DESIGN)

$(STAMPS)/report_place: $(BUILD)/2_place.odb FORCE
	$(call stamp,$< flow/report_place.tcl $(TIMING),SRAM SIGNAL_LAYERS LANE_REGISTERS ACCUMULATOR_REGISTERS)

# STAGES
# OpenROAD reads its script file while it runs, so each stage runs a copy of it: an edit of
# the script during a run then cannot change the run.
# A third argument gives the stage its own thread count.
define openroad_stage
	@mkdir -p $(LOGS) $(BUILD)/scripts
	cp $(1) $(BUILD)/scripts/$(notdir $(1))
	openroad -exit -no_init -threads $(if $(3),$(3),$(NUM_THREADS)) $(BUILD)/scripts/$(notdir $(1)) 2>&1 | tee $(LOGS)/$(2).log
endef

$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	TMPDIR=/tmp yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null
	@tail -n 1 $(REPORTS)/synth_stat.txt

# The flow's run-time view of the SRAM: the kit's LEF with its Metal4 crossing band moved out
# of the macro, which the floorplan puts back as block obstructions (scripts/sram_route_lef.py).
$(SRAM_ROUTE_LEF): scripts/sram_route_lef.py $(filter %/$(SRAM).lef,$(CELL_LEFS))
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/sram_route_lef.py --lef $(filter %/$(SRAM).lef,$(CELL_LEFS)) --out $@ --list $(SRAM_BAND_LIST)

$(BUILD)/1_1_floorplan.odb: $(STAMPS)/floorplan
	$(call openroad_stage,flow/floorplan.tcl,floorplan)

$(BUILD)/1_2_pins.odb: $(STAMPS)/pins
	$(call openroad_stage,flow/pins.tcl,pins)

$(BUILD)/1_3_scan.odb: $(STAMPS)/scan
	$(call openroad_stage,flow/scan.tcl,scan)

$(BUILD)/1_4_pdn.odb: $(STAMPS)/pdn
	$(call openroad_stage,flow/pdn.tcl,pdn)

$(BUILD)/2_1_place_global.odb: $(STAMPS)/place_global
	$(call openroad_stage,flow/place_global.tcl,place_global)

$(BUILD)/2_place.odb: $(STAMPS)/place_detail
	$(call openroad_stage,flow/place_detail.tcl,place_detail)

$(BUILD)/3_cts.odb: $(STAMPS)/cts
	$(call openroad_stage,flow/cts.tcl,cts)

$(BUILD)/3_1_shift_hold.odb: $(STAMPS)/shift_hold
	$(call openroad_stage,flow/shift_hold.tcl,shift_hold)

# Two sessions: the second removes the rebuffer chains that the first one's repair strung (see
# flow/route_global_finish.tcl), and appends to the same log, whose last congestion table is then
# the stage's.
$(BUILD)/4_1_route_global.odb: $(STAMPS)/route_global
	$(call openroad_stage,flow/route_global.tcl,route_global)
	cp flow/route_global_finish.tcl $(BUILD)/scripts/route_global_finish.tcl
	openroad -exit -no_init -threads $(NUM_THREADS) $(BUILD)/scripts/route_global_finish.tcl 2>&1 | tee -a $(LOGS)/route_global.log

$(BUILD)/5_route.odb: $(STAMPS)/route_detail
	$(call openroad_stage,flow/route_detail.tcl,route_detail,$(ROUTE_THREADS))

# ECO ROUNDS
# The ECO repairs what is left on extracted parasitics and reroutes the nets it touches. Five
# sessions a round: extraction of the round's input, the scan-shift hold list (shift constraints
# alone), the plan pass (which nets change), the apply pass (repair and reroute), and extraction
# of the round's output. A round judges the nets that it routes again on their old wire, so the
# second round repairs, on the first round's extracted wire, what the first one's reroute left:
# on R27 the first round read +0.052 ns of setup on the old wire and -0.247 ns extracted after
# its reroute (record R27). Arguments: the round's folder, its input and output database, and the
# prefix of its logs.
# Each session of a round reads sign-off's Liberty (flow/settings.mk, ECO_SLOW_LIBS).
ECO_ENV := SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)"
define eco_round
	@mkdir -p $(LOGS) $(BUILD)/scripts $(1)/reports
	cp flow/eco_extract.tcl flow/eco_shift_hold.tcl flow/eco.tcl flow/eco_report.tcl $(BUILD)/scripts/
	$(ECO_ENV) ECO_WORK=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(OPENROAD) $(BUILD)/scripts/eco_extract.tcl 2>&1 | tee $(LOGS)/$(4)_extract.log
	$(ECO_ENV) ECO_WORK=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(OPENROAD) $(BUILD)/scripts/eco_shift_hold.tcl 2>&1 | tee $(LOGS)/$(4)_shift_hold.log
	$(ECO_ENV) ECO_WORK=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_PASS=plan openroad -exit -no_init -threads $(ROUTE_THREADS) $(BUILD)/scripts/eco.tcl 2>&1 | tee $(LOGS)/$(4)_plan.log
	$(ECO_ENV) ECO_WORK=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_PASS=apply openroad -exit -no_init -threads $(ROUTE_THREADS) $(BUILD)/scripts/eco.tcl 2>&1 | tee $(LOGS)/$(4).log
	$(ECO_ENV) ECO_WORK=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(OPENROAD) $(BUILD)/scripts/eco_report.tcl 2>&1 | tee $(LOGS)/$(4)_report.log
endef
$(BUILD)/5_1_eco.odb: $(STAMPS)/eco
	$(call eco_round,$(BUILD),$(BUILD)/5_route.odb,$@,eco)
$(BUILD)/5_2_eco.odb: $(STAMPS)/eco2
	$(call eco_round,$(BUILD)/eco2,$(BUILD)/5_1_eco.odb,$@,eco2)

# final.def, final.v, final.lef and the SPEF of each corner come with the database.
$(BUILD)/final.odb: $(STAMPS)/final
	$(call openroad_stage,flow/final.tcl,final)

$(BUILD)/final.gds: $(STAMPS)/gds
	$(KLAYOUT_PYTHON) scripts/def2gds.py --def $(BUILD)/final.def --top $(DESIGN) --map $(STREAM_MAP) \
	  --gds $(KIT_GDS) --out $@ $(TECH_LEF) $(CELL_LEFS) 2>&1 | tee $(LOGS)/gds.log

# REPORTS
$(REPORTS)/place_paths.tsv: $(STAMPS)/report_place
	$(call openroad_stage,flow/report_place.tcl,report_place)

$(REPORTS)/place_summary.txt: $(REPORTS)/place_paths.tsv scripts/place_summary.py
	$(PYTHON) scripts/place_summary.py $< $(REPORTS)/place_area.txt | tee $@

$(REPORTS)/place.png: $(BUILD)/2_place.odb scripts/layout_png.py
	$(KLAYOUT_PYTHON) scripts/layout_png.py --def $(BUILD)/2_place.def --out $@ $(TECH_LEF) $(CELL_LEFS)

$(REPORTS)/place_check.txt: $(BUILD)/2_place.odb flow/check_placed.tcl scripts/check_floorplan.py flow/settings.mk
	CHECK_DB=$< CHECK_LEGAL=1 $(OPENROAD) flow/check_placed.tcl 2>&1 | tee $(LOGS)/check_place.log
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --legal \
	  --floorplan $(BUILD)/1_1_floorplan.def --placed $(BUILD)/2_place.def $(TECH_LEF) $(CELL_LEFS) | tee $@

$(REPORTS)/cts_summary.txt: $(BUILD)/3_cts.odb scripts/report_cts.tcl flow/clock_wires.tcl
	$(OPENROAD) scripts/report_cts.tcl 2>&1 | tee $(LOGS)/report_cts.log

$(REPORTS)/final.png: $(BUILD)/final.odb scripts/layout_png.py
	$(KLAYOUT_PYTHON) scripts/layout_png.py --routed --def $(BUILD)/final.def --out $@ $(TECH_LEF) $(CELL_LEFS)

# The summary fails on any overflow. The picture is kept for the diagnosis.
$(REPORTS)/congestion.txt: $(BUILD)/4_1_route_global.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --log $(LOGS)/route_global.log --guides $(BUILD)/4_1_route_global.guide \
	  --def $(BUILD)/2_place.def --macro $(SRAM) --macro-lef $(filter %/$(SRAM).lef,$(CELL_LEFS)) \
	  --pitch $(TRACK_X_PITCH) $(TRACK_Y_PITCH) --out $(REPORTS)/congestion.png | tee $@

# SCAN
# Chains are stitched on the placed database. scan-fail-demo passes only when the shift
# simulation fails on a copy with chains 0 and 1 swapped and chain 7 cut.
.PHONY: scan_stitch scan_sim scan-fail-demo

scan_stitch: $(BUILD)/2_3_scan_stitch.odb

$(STAMPS)/scan_stitch: $(BUILD)/2_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/port_buffers.tcl $(TIMING),SCAN_CHAINS SIGNAL_LAYERS DONT_USE_CELLS SETUP_SLACK_MARGIN TNS_END_PERCENT)

$(BUILD)/2_3_scan_stitch.odb: $(STAMPS)/scan_stitch
	@mkdir -p $(LOGS) $(REPORTS)
	$(call openroad_stage,flow/scan_stitch.tcl,scan_stitch)

scan_sim: $(BUILD)/2_3_scan_stitch.odb
	NUM_THREADS=$(NUM_THREADS) scripts/scan_shift.sh $< $(REPORTS)/scan_chains.txt $(BUILD)/scan_sim

scan-fail-demo: $(BUILD)/2_3_scan_stitch.odb
	$(OPENROAD) tests/scan/break_chains.tcl
	! NUM_THREADS=$(NUM_THREADS) scripts/scan_shift.sh $(BUILD)/scan_fail/netlist.v $(REPORTS)/scan_chains.txt $(BUILD)/scan_fail
	grep -q '^SCAN SHIFT FAIL: 3 of 8 chains' $(BUILD)/scan_fail/shift.log
	for chain in 0 1 7; do grep -q "^chain $$chain: pattern never returned" $(BUILD)/scan_fail/shift.log; done

include flow/views.mk
include flow/skew.mk

# PROJECT CHECKS ON THE FINAL DATABASE
# Clock, skew-schedule and hold-buffer targets at each corner on the extracted parasitics (the
# report, clock_targets_CORNER.rpt, stays when a target is missed), the
# shift of every chain through the final netlist, and the floorplan targets on the final DEF.
.PHONY: clock-targets clock-targets-fail-demo scan_sim_final floorplan-final project-checks signoff

corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

$(REPORTS)/clock_targets_%.txt: $(BUILD)/final.odb scripts/check_clock_targets.tcl $(FUNC_SDC)
	CHECK_DB=$< CHECK_CORNER=$* CHECK_LIBS="$(call corner_libs,$*)" CHECK_SDC="$(FUNC_SDC)" \
	  CHECK_SPEF=$(BUILD)/final_$*.spef CHECK_REPORT=$(REPORTS)/clock_targets_$*.rpt $(OPENROAD) scripts/check_clock_targets.tcl \
	  2>&1 | tee $(LOGS)/clock_targets_$*.log
	cp $(REPORTS)/clock_targets_$*.rpt $@

clock-targets: $(REPORTS)/clock_targets_slow.txt $(REPORTS)/clock_targets_fast.txt

# Passes only when the check fails on the database before the clock tree, the clk_smp offset
# among its misses.
clock-targets-fail-demo: $(BUILD)/2_3_scan_stitch.odb
	! CHECK_DB=$< CHECK_CORNER=slow CHECK_LIBS="$(SLOW_LIBS)" CHECK_SDC="$(FUNC_SDC)" CHECK_ESTIMATE=1 \
	  CHECK_REPORT=$(BUILD)/clock_targets_fail.txt $(OPENROAD) scripts/check_clock_targets.tcl > $(LOGS)/clock_targets_fail.log 2>&1
	grep -q '^check_clock_targets: FAIL' $(LOGS)/clock_targets_fail.log
	grep -q '^clk_smp offset.* FAIL$$' $(LOGS)/clock_targets_fail.log

scan_sim_final: $(BUILD)/final.odb
	NUM_THREADS=$(NUM_THREADS) scripts/scan_shift.sh $(BUILD)/final_logic.v $(REPORTS)/scan_chains.txt $(BUILD)/scan_sim_final

floorplan-final: $(BUILD)/final.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk \
	  --floorplan $(BUILD)/1_1_floorplan.def --placed $(BUILD)/final.def $(TECH_LEF) $(CELL_LEFS) | tee $(REPORTS)/floorplan_final.txt

# The feed points in the sign-off configuration are generated from the final grid. The check
# fails when the committed file differs from what the grid gives; power-sources rewrites it.
.PHONY: power-sources power-sources-check
power-sources: $(BUILD)/final.odb
	$(PYTHON) scripts/power_sources.py --def $(BUILD)/final.def --pitch $(CHIP_TOPMETAL2_PITCH) --out signoff/$(DESIGN).power.toml

power-sources-check: $(BUILD)/final.odb
	$(PYTHON) scripts/power_sources.py --def $(BUILD)/final.def --pitch $(CHIP_TOPMETAL2_PITCH) --out $(BUILD)/power_sources.toml
	diff -q signoff/$(DESIGN).power.toml $(BUILD)/power_sources.toml

project-checks: clock-targets scan_sim_final floorplan-final power-sources-check

# The whole sign-off on the final database, then the project's own checks. Both always run;
# the target fails when either does.
signoff: $(BUILD)/final.gds power-sources-check
	status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --out $(BUILD)/signoff/full -j $(NUM_THREADS) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) project-checks || status=1; \
	exit $$status

# CI
test:
	$(PYTHON) -m pytest -q tests

ci: test function xcheck reset-use ci-flow

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(NUM_THREADS)

xcheck:
	bash tests/xcheck/run.sh

reset-use:
	@mkdir -p $(BUILD)/reset_use
	yosys -q -p "read_verilog -lib flow/kit_blackboxes.v; read_slang --top $(DESIGN) $(RTL_FILES); proc; flatten; opt_clean; write_json $(BUILD)/reset_use/$(DESIGN).json"
	$(PYTHON) scripts/check_reset_use.py $(BUILD)/reset_use/$(DESIGN).json

# Through global placement. The checks then fail on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro, an unconnected supply pin or a floorplan target missed.
ci-flow: $(BUILD)/2_1_place_global.odb
	CHECK_DB=$< CHECK_LEGAL=0 $(OPENROAD) flow/check_placed.tcl 2>&1 | tee $(LOGS)/check_global.log
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk \
	  --floorplan $(BUILD)/1_1_floorplan.def --placed $(BUILD)/2_1_place_global.def $(TECH_LEF) $(CELL_LEFS)
	signoff run signoff/$(DESIGN).toml --early $<

clean:
	rm -rf $(BUILD)

FORCE:

# GLOBAL-ROUTE PROBE
# make gr-probe PROBE_DB=build/mbf_tile/2_place.odb: global route with the flow's reserves and
# PROBE_ITERATIONS extra iterations, then the overflow map (reports/probe_overflow.png) and its
# sums by place and by net owner.
PROBE_DB         ?= $(BUILD)/2_place.odb
PROBE_ITERATIONS ?= 3
PROBE_REPORT     ?= $(REPORTS)/probe_congestion.rpt
.PHONY: gr-probe
gr-probe:
	@mkdir -p $(LOGS) $(REPORTS)
	PROBE_DB=$(PROBE_DB) PROBE_ITERATIONS=$(PROBE_ITERATIONS) PROBE_REPORT=$(PROBE_REPORT) \
	  $(OPENROAD) flow/gr_probe.tcl 2>&1 | tee $(LOGS)/gr_probe.log
	$(PYTHON) scripts/overflow_map.py --report $(PROBE_REPORT) --def $(BUILD)/1_1_floorplan.def --macro $(SRAM) \
	  --macro-lef $(lastword $(CELL_LEFS)) --out $(REPORTS)/probe_overflow.png | tee $(REPORTS)/probe_overflow.txt

# A diagnosis script in the flow's environment: make openroad-script SCRIPT=path.tcl
.PHONY: openroad-script
openroad-script:
	$(OPENROAD) $(SCRIPT)
