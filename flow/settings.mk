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
# The ECO stage times with the Liberty that sign-off reads: the OpenROAD flow's IHP platform
# views of the cells (revision 0.1.3) where the other stages read the kit's (revision 0.1.4),
# and the kit's SRAM views, which are the platform's in content. The two cell revisions differ
# in their tables and in the input capacitance ranges, which the kit gives (inv_16 pin A, slow:
# 0.031 to 0.048 pF) and the platform does not (0.042 pF). On R28's final database with
# sign-off's parasitics, setup at u_memory.u_request_pass.tap_out_of_range[26]_reg read
# -0.181 ns with the kit's views and -0.013 ns with the platform's, as sign-off read it (E51).
ECO_SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
ECO_FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
# Wire estimates: the platform's RC figures, scaled per corner by flow/rc.tcl. Extraction in
# the ECO and final stages takes the kit's nominal OpenRCX model and the same factors.
PLATFORM_RC := $(PLATFORM)/setRC.tcl
RC_TCL    := flow/rc.tcl
RCX_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
STREAM_MAP := $(PLATFORM)/sg13g2.map
KIT_GDS   := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds
# The flow's function mode: sign-off's function SDC and the flow's bound on scan_en, which
# sign-off holds low. Sign-off, the views and the skew schedule take the first file with the case
# analysis file instead.
FUNC_SDC  := constraints/mbf_tile_func.sdc constraints/mbf_tile_func_flow.sdc
SHIFT_SDC := constraints/mbf_tile_shift.sdc

# SYNTHESIS
CLOCK_PERIOD_PS := 7142
# The platform bars sg13g2_slgcp_1 as well, but the RTL's clock gates are built on it.
DONT_USE_CELLS  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# FLOORPLAN
CORE_UTILIZATION := 0.53
CORE_ASPECT      := 1.6
# x and y: 42 sites and 6 rows, so the core origin lies on the site, row and track grids.
CORE_MARGIN      := 20.16 22.68
# Upright facing pairs against the north edge, A's in the west corner and B's in the east,
# each channel open to the south (implementation plan, section Floorplan). The channels take
# the widest value that fits the core, since the bank logic of a pair needs about 388 um.
CHANNEL_WIDTH    := 418.08
# Back-to-back pairs stand this far apart. The gap must be under twice MACRO_HALO, so that no
# sliver of row remains between them (11.34 left rows of 1.26 um, PDN-0179). The move that puts
# each pin edge on a Metal2 track (flow/floorplan.tcl) widens it by up to 0.94 um, so 8.64 stays
# under 10.08 after it.
SRAM_PAIR_GAP    := 8.64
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
# Upright banks bring VDDARRAY! out as Metal4 bars 73.3 um long, which the straps must cross
# at every bank position. A third of the chip's TopMetal2 pitch.
STRAP_PITCH        := 50.4
# Pitch of the chip's TopMetal2 straps that feed the block, as the integration notes state.
CHIP_TOPMETAL2_PITCH := 151.2

# PLACEMENT
SIGNAL_LAYERS        := Metal2-Metal5
# Clock nets stay on the two thick upper layers, which global routing left 88 % free (run C1).
CLOCK_LAYERS         := Metal4-Metal5
PLACE_DENSITY        := 0.65
# With bank regions, timing-driven placement stops with RSZ-2008 on the core reset unless the
# widest nets are held out of its rebuffering (run R7). Run R7 placed by wire length.
GPL_TIMING_DRIVEN    := 0
SETUP_SLACK_MARGIN   := 0.0
TNS_END_PERCENT      := 100

# Each channel is a region of its pair's bank logic during global placement (implementation
# plan, section Floorplan). Timing-driven placement keeps none of its virtual repairs then.
BANK_REGIONS            := 1

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets, for leaf and clock gate clusters alike.
# Buffers 400 um apart gave the lowest insertion. Closer spacing adds stages, and 500 um left
# level buffers with a fanout of 16.
CTS_CLUSTER_SIZE     := 8
CTS_CLUSTER_DIAMETER := 200
CTS_BUF_DISTANCE     := 400
# Root wires, the SRAM branch and the clk_smp delay, which carry no sinks on the way.
CLOCK_TRUNK_DISTANCE := 600
# Buffer spacing on the SRAM branch. At 600 um its eight stages made the SRAMs lag their plan by
# 0.23 ns at the slow corner, with no room for the delay that sets the lead (run R1).
SRAM_BRANCH_DISTANCE := 1200
# Spread of clk_core register latency left after trimming. The register mean then sits close
# to the latest sink, and the SRAM lead is counted from that mean.
CTS_SKEW_TARGET      := 0.3
# SRAM clock lead on the register mean, ns at the slow and the fast corner.
SRAM_CLOCK_LEAD      := 0.9 0.43
SMP_CLOCK_LAG        := 0.1
HOLD_SLACK_MARGIN    := 0.05

# GLOBAL ROUTE
# Run R1 left nearly every track to global routing (0.05 on each layer): it put 81 % of the wire
# on Metal2 and Metal3 and left Metal4 and Metal5 about 90 % free, and detailed routing then
# kept 68,726 violations, most of them Metal2 and Metal3 shorts. Metal2 also serves the cells'
# pin access. Reserves of 0.65, 0.5, 0.15 and 0.15 left 11,111 gcell overflows on run R2's
# database after three extra iterations and had not cleared them after 60; 82 % of them sat
# over the lowest SRAMs, on nets that cross a bank between its channel and logic placed south
# of the bank below (design review, case R3-5), which need room to run around the bank's end.
# After the tree of run R11, the lower halves of the two inner channels were short of vertical
# tracks (21 a gcell against a demand of 22 to 23) at 0.45 on Metal2, and 30 iterations did
# not clear them; at 0.3 the same database routed without overflow. Metal3 has room there.
ROUTE_LAYER_ADJUSTMENT      := Metal2 0.3 Metal3 0.35 Metal4 0.1 Metal5 0.1
ROUTE_CONGESTION_ITERATIONS := 30
ANTENNA_RATIO_MARGIN        := 30
# Antenna repair on the guides. On run R11 its second iteration rerouted the nets of 958 new
# diodes for over 40 minutes without ending, so the diodes wait for the rounds after detailed
# routing (ANTENNA_ROUNDS), which repair on the real wires.
GR_ANTENNA_ITERATIONS       := 0
# Margin, in percent of each pin's limit, that the global-route stage's electrical repair keeps
# on slew and capacitance. The estimate understates long nets: on run R20 (diagnostic E22,
# every 20th output net, 4,726 nets) the nets estimated above 80 fF extracted 16 % higher at the
# median after detailed routing, while the total agreed within 2 %. R20's worst routed setup
# path ran through a nand3_1 whose net was 0.167 pF and 2.246 ns of slew on the estimate, under
# the 2.51 ns limit, and 0.284 pF and 3.84 ns extracted (diagnostic E21). 20 % covers the median
# error with some room; nets short of 80 fF extract lower than estimated and lose nothing.
GR_SLEW_MARGIN              := 20
GR_CAP_MARGIN               := 20

# DETAILED ROUTE
# The router runs to its own end (64 iterations at most), at a pinned thread count so that a run
# repeats. Run R1 had stopped it after iteration 1 with 68,726 violations on a floorplan that
# did not route. Fourteen threads leave one of the machine's fifteen cores for other work, so
# no side run of its own goes beside the router or the ECO stage.
ROUTE_THREADS        := 14
DETAIL_ROUTE_END_ITER := 64
# Congestion iterations of the ECO stage's incremental global route. What overflow is left goes
# to the detailed router, which resolves it locally.
ECO_CONGESTION_ITERATIONS := 10
# Layer adjustments of the ECO stage's incremental global route. On a routed database that route
# counts every routed wire as an obstacle already (E29), so the routing stage's reserves
# (ROUTE_LAYER_ADJUSTMENT) would be taken a second time on top of the real wires. E33, on R21's
# routed database with a buf_4 put at the driver of 200 of the nets that R23's ECO rerouted: with
# the routing stage's reserves their global routes came to 116,942 um, 1.78 times their 65,528 um
# of half-perimeter; with none, to 71,863 um (1.10 times). With the reserves, R23's ECO had taken
# the buffered net u_memory.g_bank[5].u_bank.read_pair[14] from 0.138 to 0.395 pF.
ECO_LAYER_ADJUSTMENT := Metal2 0 Metal3 0 Metal4 0 Metal5 0
# A logic cell on a path with less than ECO_SETUP_SLACK_MARGIN of setup slack, whose own delay and
# wire take more than this (ns, slow corner, extracted), gets a buffer after it in the ECO stage;
# at most ECO_DRIVER_BUFFER_LIMIT of them.
ECO_DRIVER_BUFFER_DELAY := 0.6
ECO_DRIVER_BUFFER_LIMIT := 1000
# Margins of the ECO stage's setup and hold repair (ns), on parasitics extracted by the flow.
# On R21 the flow's extraction read setup 0.074 ns worse than sign-off's (final stage -0.990,
# sign-off -0.916) and hold at the fast corner within 3 ps (-0.048 against -0.051), so 0.02 ns
# of hold margin covers what the ECO's new short nets add; setup gets 0.05 ns for the same.
ECO_SETUP_SLACK_MARGIN := 0.05
ECO_HOLD_SLACK_MARGIN  := 0.02
# A register whose setup the ECO's resizing leaves under ECO_SETUP_SLACK_MARGIN gets its clock
# later by up to ECO_SKEW_BUFFERS buf_2 cells at its clock pin (about 0.1 ns each at the slow
# corner), where its Q's paths keep more than ECO_SKEW_SETUP_ROOM of setup slack and its inputs
# more than ECO_SKEW_HOLD_ROOM of hold slack (ns), each before a buffer (flow/eco.tcl, section
# Useful skew at failing captures).
ECO_SKEW_BUFFERS    := 3
ECO_SKEW_SETUP_ROOM := 0.3
ECO_SKEW_HOLD_ROOM  := 0.15
# Percent under the libraries' limits to which the ECO stage's electrical repair works: the cells'
# default slew limit, each SRAM input's own slew limit, the SRAM outputs' and the cell outputs'
# capacitance limits (flow/eco_electrical.tcl, MARGIN): on R23 sign-off read pins that the stage
# had passed up to 3.7 % over in slew and 1.8 % over in capacitance.
ECO_ELECTRICAL_MARGIN  := 10
# Rounds of diode repair and rerouting after the first detailed route.
ANTENNA_ROUNDS       := 3
# The database that the final stage starts from: the ECO stage's. Rewritten, the stage took R21
# from setup -0.916 ns on 165 endpoints to -0.600 ns on 133 at sign-off, with 21 slew pins over
# instead of 80 and function-mode hold met (R22, records R22 and R23). The second ECO round
# (5_2_eco) repairs on the first round's extracted wire what its reroute left (Makefile, section
# ECO rounds). FINAL_INPUT=5_1_eco takes the first round's database, 5_route none.
FINAL_INPUT         ?= 5_2_eco

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# REPORTS
LANE_REGISTERS        := *.u_lane.*_reg
ACCUMULATOR_REGISTERS := *.u_acc.sum*
