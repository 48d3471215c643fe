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
  make_bank_regions
}

# GLOBAL PLACEMENT
# Timing-driven placement stopped with RSZ-2008 in its virtual rebuffering once regions existed
# (run R3). With regions it keeps none of its virtual repairs.
set options [list -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
  if {$::env(BANK_REGIONS)} {
    lappend options -keep_resize_below_overflow 0
  }
}
# With regions, the virtual rebuffering stopped with RSZ-2008 on the core reset, whose loads
# lie in every region (run R3). Nets of such fan-out are left to repair_design.
set wide_nets {}
if {$::env(GPL_TIMING_DRIVEN) && $::env(BANK_REGIONS)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 200} {
      lappend wide_nets [$net getName]
    }
  }
  puts "not rebuffered during placement: [llength $wide_nets] nets of over 200 pins"
  set_dont_touch [get_nets $wide_nets]
}
global_placement {*}$options
if {[llength $wide_nets]} {
  unset_dont_touch [get_nets $wide_nets]
}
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
