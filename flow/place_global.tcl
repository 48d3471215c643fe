set build $::env(BUILD)

source flow/libs.tcl
read_db $build/1_4_pdn.odb
source $::env(RC_TCL)
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
buffer_ports -inputs -outputs

# BANK REGIONS (design review, case R3-5)
source flow/bank_regions.tcl
set ::bank_region_type INCLUSIVE
if {$::env(BANK_REGIONS)} {
  make_bank_regions $::env(BANK_REGION_UTILIZATION) $::env(BANK_REGION_SPINE_MAX)
}

# GLOBAL PLACEMENT
# Timing-driven placement stops with RSZ-2008 once regions exist (seen on run R2's database),
# so with regions the placer is driven by wire length and routability alone, and timing is
# repaired at the next stage.
set options [list -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN) && !$::env(BANK_REGIONS)} {
  lappend options -timing_driven
}
global_placement {*}$options
global_connect

# LEGALIZATION WITHOUT REGIONS
# Cells of a full region can lie far from a free site, so the first legalization may move a
# cell across the region; the largest move is in the log.
if {$::env(BANK_REGIONS)} {
  remove_bank_regions
  detailed_placement -max_displacement {6000 400}
  check_placement -verbose
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $build/2_1_place_global.odb
write_def $build/2_1_place_global.def
