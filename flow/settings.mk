# DESIGN
DESIGN      ?= mbf_tile
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
NUM_THREADS ?= 8

# KIT
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM      := RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
# The kit has the SRAM's fast view at -55 C only, against -40 C for the cells.
FAST_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
RC_TCL    := $(PLATFORM)/setRC.tcl
FUNC_SDC  := constraints/mbf_tile_func.sdc

# SYNTHESIS
CLOCK_PERIOD_PS := 7142
# The platform bars sg13g2_slgcp_1 as well, but the RTL's clock gates are built on it.
DONT_USE_CELLS  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# FLOORPLAN
CORE_UTILIZATION := 0.53
CORE_ASPECT      := 1.6
# x and y: 42 sites and 6 rows, so the core origin lies on the site, row and track grids.
CORE_MARGIN      := 20.16 22.68
CHANNEL_HEIGHT   := 71.82
MACRO_GAP        := 11.34
MACRO_HALO       := 5.04
CHANNEL_MOUTH    := 40
TRACK_X_PITCH    := 0.48
TRACK_Y_PITCH    := 0.42

# PINS
SOUTH_SAMPLE_SPAN := 0.02 0.60
SOUTH_CLOCK_SPAN  := 0.61 0.64
SOUTH_BEAM_SPAN   := 0.70 0.96
WEST_SPAN_MARGIN  := 20
PIN_LAYER_SOUTH   := Metal2
PIN_LAYER_WEST    := Metal3

# SCAN
SCAN_CHAINS := 8

# POWER GRID
STRAP_WIDTH        := 2.2
STRAP_PITCH        := 75.6
SRAM_STRIPE_WIDTH  := 2.2
SRAM_STRIPE_PITCH  := 20.16

# PLACEMENT
SIGNAL_LAYERS        := Metal2-Metal5
PLACE_DENSITY        := 0.65
GPL_TIMING_DRIVEN    := 1
SETUP_SLACK_MARGIN   := 0.0
TNS_END_PERCENT      := 100

# REPORTS
LANE_REGISTERS        := *.u_lane.*_reg
ACCUMULATOR_REGISTERS := *.u_acc.sum*
