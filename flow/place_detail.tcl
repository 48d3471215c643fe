set build $::env(BUILD)

source flow/libs.tcl
read_db $build/2_1_place_global.odb
source $::env(RC_TCL)
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# ELECTRICAL REPAIR
# Without timing-driven placement (bank regions) this step adds about 10,000 buffers, most of
# them among the bank registers in the channels, and the default search of 500 sites and 100
# rows left 37 cells unplaced on run R2's database with regions. The wider search moves them
# further; the log gives the largest move.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {3000 300}

# SETUP REPAIR
# Hold waits for the clock tree. Both corners are loaded, so setup is repaired against the slow one.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $build/2_place.odb
write_def $build/2_place.def
