set build $::env(BUILD)
set reports $build/reports

source flow/libs.tcl
source flow/net_names.tcl
read_db $build/$::env(FINAL_INPUT).odb
puts "final stage from $::env(FINAL_INPUT).odb"
rename_nets_named_like_instances
source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Every cell that repair, the tree, the diodes and the fill added sits on the supply nets.
global_connect

# KIT SRAM VIEW
# The flow routed with its run-time view of the SRAM, whose Metal4 crossing band the floorplan
# moved to block-level obstructions over each bank (scripts/sram_route_lef.py). The final
# database gets the kit's view back: the band returns to the macro's obstructions and the block
# obstructions over the banks go. The geometry is the same; only where it is held changes.
proc restore_kit_sram_view {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(SRAM)]
  if {$master eq "NULL"} { error "no master $::env(SRAM)" }
  set band {}
  set stream [open $::env(SRAM_BAND_LIST)]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[llength $line] != 5} { error "$::env(SRAM_BAND_LIST): unparsed line: $line" }
    lassign $line layer x0 y0 x1 y1
    lappend band [list $layer {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]]
  }
  close $stream
  if {![llength $band]} { error "$::env(SRAM_BAND_LIST) lists no rectangle" }
  # The block obstructions that the floorplan made, keyed by layer and box.
  set held [dict create]
  foreach obs [$block getObstructions] {
    set box [$obs getBBox]
    dict lappend held [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $obs
  }
  set master_w [$master getWidth]
  set master_h [$master getHeight]
  set removed 0
  set banks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    incr banks
    lassign [$inst getLocation] ox oy
    set orient [$inst getOrient]
    foreach rect $band {
      lassign $rect layer x0 y0 x1 y1
      switch $orient {
        R90 { set box [list [expr {$ox + $master_h - $y1}] [expr {$oy + $x0}] [expr {$ox + $master_h - $y0}] [expr {$oy + $x1}]] }
        R270 { set box [list [expr {$ox + $y0}] [expr {$oy + $master_w - $x1}] [expr {$ox + $y1}] [expr {$oy + $master_w - $x0}]] }
        default { error "no Metal4 band transform for orientation $orient of [$inst getName]" }
      }
      set key [list $layer {*}$box]
      if {![dict exists $held $key]} {
        error "[$inst getName]: no block obstruction $key to give back to the macro view"
      }
      set list [dict get $held $key]
      odb::dbObstruction_destroy [lindex $list 0]
      dict set held $key [lrange $list 1 end]
      incr removed
    }
  }
  foreach rect $band {
    lassign $rect layer x0 y0 x1 y1
    if {[odb::dbBox_create $master [$tech findLayer $layer] $x0 $y0 $x1 $y1] eq "NULL"} {
      error "could not add $rect to the obstructions of $::env(SRAM)"
    }
  }
  puts "kit SRAM view: [llength $band] band rectangles back in $::env(SRAM), $removed block obstructions over $banks banks removed"
}
restore_kit_sram_view

# Database and DEF first: extraction drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $build/final_logic.v
write_abstract_lef -bloat_occupied_layers $build/final.lef

# PARASITICS
# The kit's OpenRCX rules hold one nominal model. The slow corner takes it at 111 % and the
# fast corner at 89 %, the spread that the sign-off tool states for this kit's corners.
foreach {corner factor} $::rc_corner_factors {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $build/final_$corner.spef
  read_spef -corner $corner $build/final_$corner.spef
}

utl::redirectFileBegin $reports/final_timing.txt
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_design_area
