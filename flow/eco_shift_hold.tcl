# SCAN-SHIFT HOLD LIST FOR THE ECO STAGE
# A session of its own with the shift constraints alone, on the routed database and the
# parasitics that flow/eco_extract.tcl wrote. In the ECO session the shift SDC can only be read
# on top of the function mode's, whose hold exceptions (pclk to the capture registers) then
# hide the shift-mode hold misses behind them (E31: u_commit.capture_focus[153]_reg, infinite
# slack there, -0.057 ns in shift alone; run R23 signed off with -0.051 ns on 4 such endpoints).
#
# Each register input that misses hold by less than ECO_HOLD_SLACK_MARGIN here gets a delay
# cell in front of it, alone on a new net at the register: the shortest of the kit's delay
# gates that brings the endpoint to the margin at both corners, tried here one after another.
# The list (pin, cell, slack before and after) goes to eco_shift_hold.tsv. Both passes of the
# ECO session insert the listed cells where they find no hold path to the input, that is, where
# the function mode's exceptions hide it (eco_insert_shift_hold in flow/eco.tcl); the others
# are in reach of that session's own hold repair. Output ports cannot take a cell this way; one
# that misses stops the stage.
# ECO_WORK is the round's folder (its parasitics, lists and reports), ECO_INPUT the database the
# round starts from and ECO_OUTPUT the one it writes (Makefile, section ECO rounds).
set build $::env(ECO_WORK)
set reports $build/reports

source flow/libs.tcl
read_db $::env(ECO_INPUT)
source $::env(RC_TCL)
source flow/clock_wires.tcl
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
read_constraints $::env(SHIFT_SDC)
foreach {corner factor} $::rc_corner_factors {
  read_spef -corner $corner $build/eco_$corner.spef
}

set margin $::env(ECO_HOLD_SLACK_MARGIN)
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc endpoint_hold_slack {pin} {
  set worst 1e30
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -to [sta::find_pin $pin] -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}
proc shift_hold_line {label} {
  puts [format "%s: shift hold WNS fast %.3f ns, slow %.3f ns; shift setup WNS slow %.3f ns" $label \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow] [sta::worst_slack -max -corner slow]]
}

file mkdir $reports
shift_hold_line "eco shift hold: routed, shift alone"
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  if {![dict exists $misses $name]} {
    dict set misses $name [get_property $path_end slack]
  }
}
puts "eco shift hold: [dict size $misses] endpoints under the margin of $margin ns"
dict for {name slack} $misses {
  puts [format "eco shift hold: under the margin: %s %.4f ns" $name $slack]
}

set block [ord::get_db_block]
set rows {}
set index 0
dict for {name slack} $misses {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco shift hold: $name misses hold in scan shift and is not a cell pin (an output port?)"
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location $location \
    -buffer_name eco_shift_hold_$index -net_name eco_shift_hold_net_$index
  # insert_buffer appends a number to the names that it is given: the new cell is the driver of
  # the register input's new net.
  set cell_name ""
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell_name [[$iterm getInst] getName]
    }
  }
  if {![string match eco_shift_hold_* $cell_name]} {
    error "eco shift hold: after insert_buffer at $name its driver is '$cell_name'"
  }
  set chosen ""
  foreach cell $delay_cells {
    replace_cell $cell_name $cell
    set after [endpoint_hold_slack $name]
    set chosen $cell
    if {$after >= $margin} break
  }
  puts [format "eco shift hold: %s %.4f ns -> %.4f ns with %s" $name $slack $after $chosen]
  lappend rows [list $name $chosen $slack $after]
  incr index
}
shift_hold_line "eco shift hold: with the delay cells, new nets without wire"

set stream [open $build/eco_shift_hold.tsv w]
puts $stream "# Written by flow/eco_shift_hold.tcl: scan-shift hold misses under the margin and the delay cell for each."
puts $stream "pin\tcell\tslack_before_ns\tslack_after_ns"
foreach row $rows {
  puts $stream [join $row "\t"]
}
close $stream
utl::redirectFileBegin $reports/eco_shift_hold.txt
shift_hold_line "eco shift hold: with the delay cells, new nets without wire"
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3
utl::redirectFileEnd
