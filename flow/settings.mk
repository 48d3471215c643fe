# DESIGN
DESIGN      ?= mbf_tile
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
NUM_THREADS ?= 4

# KIT
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM         := RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF     := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
LEFS         := $(TECH_LEF) \
                $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
SLOW_LIBS    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
# The kit characterises the SRAM's fast view at -55 C, the cells at -40 C.
FAST_LIBS    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
SITE         := CoreSite

# SYNTHESIS
CLOCK_PERIOD_NS ?= 7.142
# sg13g2_slgcp_1 is left usable because the RTL instantiates it as its clock gate.
DONT_USE_CELLS  ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
ABC_DRIVER_CELL ?= sg13g2_buf_4
ABC_LOAD_FF     ?= 20
TIE_HI          ?= sg13g2_tiehi L_HI
TIE_LO          ?= sg13g2_tielo L_LO

# FLOORPLAN
CORE_UTILIZATION ?= 53
UTILIZATION_TOLERANCE ?= 1.5
CORE_ASPECT      ?= 1.6
CORE_MARGIN      ?= 20
CHANNEL_HEIGHT   ?= 70
MACRO_HALO       ?= 6
BANK_ORIENTATIONS ?= MX R0 MX R0 MX R0 MX R0
CHANNEL_MOUTH    ?= 30
TIE_SEPARATION   ?= 5

# PINS
PIN_LAYER_SOUTH ?= Metal2
PIN_LAYER_WEST  ?= Metal3

# ROUTING
MIN_ROUTING_LAYER ?= Metal1
MAX_ROUTING_LAYER ?= Metal5
SUPPLY_LAYER      ?= TopMetal1

# PLACEMENT
PLACE_DENSITY        ?= 0.62
GPL_TIMING_DRIVEN    ?= 1
GPL_ROUTABILITY_DRIVEN ?= 1
SETUP_SLACK_MARGIN   ?= 0.0
HOLD_SLACK_MARGIN    ?= 0.05
