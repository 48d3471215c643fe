set build $::env(BUILD)

source flow/libs.tcl
read_db $build/2_1_place_global.odb
source $::env(RC_TCL)
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# CHANNEL BUFFERS
# A net that reaches more than one bank channel crosses the banks between them, which
# block Metal1 to Metal4, and so do the repair buffers that the net gets later (run R7a: 4,367
# fanout buffers in the channels, the worst path hopping across all four). Each channel's loads
# of such a net get a buffer of their own at their centre, so that the net itself reaches each
# channel through its mouth. A buffer at the mouth itself filled the mouths (run R8).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {}
set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin]
}]]
foreach {left right} $srams {
  lappend channels [list [lindex $left 1] [lindex $right 0] [lindex $left 2]]
}
proc channel_of {x y} {
  set index 0
  foreach channel $::channels {
    lassign $channel x0 x1 y0
    if {$x > $x0 && $x < $x1 && $y > $y0} {
      return $index
    }
    incr index
  }
  return -1
}
set channel_buffers 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver_channel -2
  set groups {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set channel [channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver_channel $channel
    } elseif {$channel >= 0} {
      dict lappend groups $channel [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set reached [dict keys $groups]
  if {$driver_channel >= 0 && $driver_channel ni $reached} {
    lappend reached $driver_channel
  }
  if {$driver_channel == -2 || [llength $reached] < 2} continue
  incr split_nets
  dict for {channel loads} $groups {
    if {$channel == $driver_channel} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
    set name channel_[incr channel_buffers]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
      -location $location -buffer_name $name -net_name $name
  }
}
puts "channel buffers: $channel_buffers buffers on $split_nets nets"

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
