SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

export DESIGN DESIGN_JSON BUILD NUM_THREADS
export TECH_LEF LEFS SLOW_LIBS FAST_LIBS RC_TCL SITE SRAM
export CLOCK_PERIOD_NS DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_FF TIE_HI TIE_LO
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CHANNEL_HEIGHT MACRO_HALO BANK_ORIENTATIONS CHANNEL_MOUTH TIE_SEPARATION
export PIN_LAYER_SOUTH PIN_LAYER_WEST
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_LAYER
export PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
export FUNC_SDC SHIFT_SDC
export OMP_NUM_THREADS := $(NUM_THREADS)
# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR := /tmp

FUNC_SDC  := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
STAMPS    := $(BUILD)/stamps
LOGS      := $(BUILD)/logs
REPORTS   := $(BUILD)/reports
PYTHON    ?= python3
OPENROAD  := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# STAMPS
# A stage reruns when the hash of its inputs and settings changes, never on a
# newer date alone, so a fresh checkout or an unchanged rebuild costs nothing.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); $(1) 2>&1 | tee $(LOGS)/$(2).log; status=$$?; \
	  echo "$(2) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(2).log; exit $$status
endef

SYNTH_SETTINGS     = $(CLOCK_PERIOD_NS) $(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) $(TIE_HI) $(TIE_LO) $(SLOW_LIBS)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(CHANNEL_HEIGHT) $(MACRO_HALO) $(BANK_ORIENTATIONS) $(CHANNEL_MOUTH) $(TIE_SEPARATION) $(LEFS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
PINS_SETTINGS      = $(PIN_LAYER_SOUTH) $(PIN_LAYER_WEST)
PDN_SETTINGS       = $(SUPPLY_LAYER)
PLACE_SETTINGS     = $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(FAST_LIBS)

.PHONY: all synth floorplan pins scan pdn place_global place reports check-flow check-floorplan ci-flow ci-early clean FORCE
all: place reports

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_1_floorplan.odb
pins: $(BUILD)/1_2_pins.odb
scan: $(BUILD)/1_3_scan.odb
pdn: $(BUILD)/1_4_pdn.odb
place_global: $(BUILD)/2_1_place_global.odb
place: $(BUILD)/2_place.odb
reports: $(REPORTS)/place.png

# SYNTHESIS
$(STAMPS)/synth: FORCE
	$(call stamp,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth
	$(call run_stage,yosys -c flow/synth.tcl,synth)

# FLOORPLAN
$(STAMPS)/floorplan: FORCE
	$(call stamp,flow/common.tcl flow/floorplan.tcl $(FUNC_SDC) $(BUILD)/synth.v,$(FLOORPLAN_SETTINGS))

$(BUILD)/1_1_floorplan.odb: $(STAMPS)/floorplan $(BUILD)/synth.v
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(STAMPS)/pins: FORCE
	$(call stamp,flow/common.tcl flow/pins.tcl $(BUILD)/1_1_floorplan.odb,$(PINS_SETTINGS))

$(BUILD)/1_2_pins.odb: $(STAMPS)/pins $(BUILD)/1_1_floorplan.odb
	$(call run_stage,$(OPENROAD) flow/pins.tcl,pins)

$(STAMPS)/scan: FORCE
	$(call stamp,flow/common.tcl flow/scan.tcl $(BUILD)/1_2_pins.odb,)

$(BUILD)/1_3_scan.odb: $(STAMPS)/scan $(BUILD)/1_2_pins.odb
	$(call run_stage,$(OPENROAD) flow/scan.tcl,scan)

$(STAMPS)/pdn: FORCE
	$(call stamp,flow/common.tcl flow/pdn.tcl $(BUILD)/1_3_scan.odb,$(PDN_SETTINGS))

$(BUILD)/1_4_pdn.odb: $(STAMPS)/pdn $(BUILD)/1_3_scan.odb
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,pdn)

# PLACEMENT
$(STAMPS)/place_global: FORCE
	$(call stamp,flow/common.tcl flow/place_global.tcl $(FUNC_SDC) $(BUILD)/1_4_pdn.odb,$(PLACE_SETTINGS))

$(BUILD)/2_1_place_global.odb: $(STAMPS)/place_global $(BUILD)/1_4_pdn.odb
	$(call run_stage,$(OPENROAD) flow/place_global.tcl,place_global)

$(STAMPS)/place_detail: FORCE
	$(call stamp,flow/common.tcl flow/place_detail.tcl $(FUNC_SDC) $(BUILD)/2_1_place_global.odb,$(PLACE_SETTINGS))

$(BUILD)/2_place.odb: $(STAMPS)/place_detail $(BUILD)/2_1_place_global.odb
	$(call run_stage,$(OPENROAD) flow/place_detail.tcl,place_detail)

clean:
	rm -rf $(BUILD)

FORCE:
