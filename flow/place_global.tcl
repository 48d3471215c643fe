set build $::env(BUILD)

source flow/libs.tcl
read_db $build/1_4_pdn.odb
source $::env(RC_TCL)
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $build/2_1_place_global.odb
write_def $build/2_1_place_global.def
