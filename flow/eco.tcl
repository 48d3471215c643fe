# ECO_WORK is the round's folder (its parasitics, lists and reports), ECO_INPUT the database the
# round starts from and ECO_OUTPUT the one it writes (Makefile, section ECO rounds).
set build $::env(ECO_WORK)
set reports $build/reports

source flow/libs.tcl
source flow/repair.tcl
source flow/port_buffers.tcl
source flow/driver_buffers.tcl
source flow/eco_electrical.tcl
source flow/guides.tcl
read_db $::env(ECO_INPUT)
source $::env(RC_TCL)
source flow/clock_wires.tcl
set ::clock_tree_built 1
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# EXTRACTED PARASITICS
# They come from flow/eco_extract.tcl, in a session of its own; this session never extracts.
# After the stage, flow/eco_report.tcl extracts the new database in another.
proc slack_line {label} {
  puts [format "%s: setup WNS slow %.3f ns, TNS %.3f ns; hold WNS fast %.3f ns, slow %.3f ns" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

# Each signal net's connections and the place and master of every cell on it, so that the
# nets that repair touches can be found and rerouted.
proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set state {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend state "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set states [$net getName] [lsort $state]
  }
  return $states
}

file mkdir $reports
read_constraints $::env(FUNC_SDC)
foreach {corner factor} $::rc_corner_factors {
  read_spef -corner $corner $build/eco_$corner.spef
}
slack_line "routed, func"
utl::redirectFileBegin $reports/eco_before.txt
slack_line "routed, func"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# REPAIR
# Each step works on the extracted parasitics read above and keeps every routed wire where it
# is, so that what it judges is what was extracted:
# - input ports without a buffer get one (flow/port_buffers.tcl);
# - slew and capacitance by driver (flow/eco_electrical.tcl): a stronger cell of the same
#   function, or a buffer at the driver's output pin. repair_design is not run: on R20 it split
#   routed nets with buffers that it judged without wire (record R20, section The ECO stage on R20);
# - a buffer after each weak driver still on a path below the setup margin (flow/driver_buffers.tcl),
#   then slew and capacitance by driver once more;
#   after the first step and after these two the buffered nets' extracted wire is put behind
#   their buffer (eco_redrive_parasitics), since OpenSTA leaves it on the driver's side;
# - setup at the slow corner by resizing only (no buffering, no cloning, no pin swaps), with
#   ECO_SETUP_SLACK_MARGIN, then a later clock at a register that resizing left short;
# - hold at the fast corner in function mode, then in scan shift, with ECO_HOLD_SLACK_MARGIN.
#   The hold buffers' new nets carry no extracted wire; each stands at its load.
# Only new and resized cells move: every other placed cell is locked for the legalization.
# On R20 the unlocked legalization moved cells by 15,552 um in all, and every moved cell's nets
# were routed again.
#
# The incremental global route starts from the guides saved with the routed database, on the
# routing resources of the global route stage, and routes again only the nets that repair
# touches. Its congestion iterations are bounded and logged: on run R11d, with no bound given
# (50 by default) and no congestion allowed, it was still in maze search on 5,965 nets after
# 60 minutes and logged nothing. A whole global route instead (tried on R11d's database) gave
# every net a new guide, and the detailed router then routed every net again (10 % of its first
# iteration in 12 minutes on four threads), which is no ECO.
# The routed wires are obstacles to the incremental route already, so it takes the ECO's own
# layer adjustments (ECO_LAYER_ADJUSTMENT, none), not the routing stage's reserves (E33).
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  error "$::env(ECO_INPUT) holds no global routes"
}
proc master_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
# Legalizes the cells that are new or have another master than in the snapshot, and the cells
# named in free (moved ones); every other placed cell is locked meanwhile and placed again as it
# was after.
proc legalize_changed {masters {free {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {$name in $free} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: legalized with [llength $locked] unchanged cells locked"
}
# TWO PASSES (ECO_PASS)
# On a routed database the incremental global route counts every routed wire as an obstacle
# (E29 on R21's routed database: 1.81 M resources with the wires in place, 3.27 M with every
# signal wire destroyed), and it takes them when it starts. A net whose wire is destroyed only
# after that start is rerouted around its own old wire: on R22's first ECO run, 189 nets grew
# by over 20 fF and a buffered net from 0.127 to 0.624 pF, and setup read -0.844 ns after the
# route against +0.051 ns before it. Nor does the route take a net as changed when a pin is
# reconnected or a cell moved and put back after the start (E30: no net rerouted). So the stage
# runs twice in sessions of their own: the plan pass repairs and legalizes, lists the nets that
# change and writes no database; the apply pass destroys the listed nets' wires, then starts
# the incremental route, repeats the same repair (it reads only the SPEF and the placement, not
# the wires, so it takes the same steps) and routes what changed.
set pass $::env(ECO_PASS)
if {$pass ni {plan apply}} {
  error "eco: ECO_PASS is '$pass', not plan or apply"
}
set plan_file $build/eco_plan_nets.txt
set before [net_states]
set masters_before [master_snapshot]
set guides_before [guide_snapshot]
remove_fillers
if {$pass eq "apply"} {
  set stream [open $plan_file]
  set planned [split [string trim [read $stream]] "\n"]
  close $stream
  set freed 0
  foreach name $planned {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: planned net $name is not in the routed database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  puts "eco apply: [llength $planned] planned nets, $freed wires destroyed before the incremental route starts"
  global_route -start_incremental
}

# CLK_SMP OFFSET
# The tree stage sets the clk_smp delay on estimated parasitics, and the routed clk_core tree
# comes out later than that estimate (R24: clk_smp 0.114 and 0.130 ns short of plan at the slow
# and fast corners). While both corners are short of SMP_CLOCK_LAG by more than 0.04 ns, a
# buf_4 goes in after the clk_smp port buffer, with the port net's wire kept behind it.
proc mean_latency {pins corner} {
  sta::worst_slack -max
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get [lindex $times 1] $corner] * 1e9}]
  }
  return [expr {$sum / [llength $pins]}]
}

set transfer_registers {}
foreach path [find_timing_paths -from [get_clocks clk_smp] -to [get_clocks clk_core] \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [[get_property $path endpoint] instance]
  if {[get_pins -quiet [get_full_name $cell]/GCLK] eq ""} {
    dict set transfer_registers [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0] 1
  }
}
set transfer_registers [dict keys $transfer_registers]
set smp_registers [all_registers -clock clk_smp -edge_triggered -clock_pins]
set smp_port_buffer [lindex [get_cells clkport_clk_smp*] 0]
if {![llength $transfer_registers] || ![llength $smp_registers] || $smp_port_buffer eq ""} {
  error "eco: transfer registers, clk_smp registers or the clk_smp port buffer not found"
}
set dbu [$block getDbUnitsPerMicron]
set smp_trims 0
while 1 {
  set short {}
  foreach corner {slow fast} {
    set offset [expr {[mean_latency $smp_registers $corner] - [mean_latency $transfer_registers $corner]}]
    dict set short $corner [expr {$::env(SMP_CLOCK_LAG) - $offset}]
  }
  puts [format "eco: clk_smp offset short of plan by %.3f ns slow, %.3f ns fast" [dict get $short slow] [dict get $short fast]]
  if {min([dict get $short slow], [dict get $short fast]) <= 0.04 || $smp_trims == 6} break
  incr smp_trims
  set driver [lindex [get_pins -of_objects $smp_port_buffer -filter "direction == output"] 0]
  set box [[sta::sta_to_db_inst $smp_port_buffer] getBBox]
  eco_insert_driver_buffer [$block findNet [get_full_name [get_nets -of_objects $driver]]] \
    [sta::sta_to_db_pin $driver] sg13g2_buf_4 \
    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    eco_smp_delay_$smp_trims eco_smp_delay_net_$smp_trims
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells eco_smp_delay_${smp_trims}*]]] {
    [$block findNet [get_full_name $net]] setSigType CLOCK
  }
  eco_redrive_parasitics smp_$smp_trims
}
puts "eco: $smp_trims clk_smp delay buffers"

# REGISTERS ON INNER TREE NETS
# The tree builder leaves a few registers on a net of the tree's inner levels (clknet_L_I_0_*,
# which also drives the next level's buffers), far from that net's driver and one level early.
# On R26 three registers of shared_clk hung so (E43, E46), and one of them,
# u_memory.u_request_pass.g_shared[4].start_q[0]_reg, read 173.75 ps of clock slew at the typical
# corner at sign-off against 150. Every child of that net already drives 8 loads, the fanout
# limit, so the register cannot move to one; each such register gets a buf_2 of its own at its
# clock pin instead, which takes the slew off the long net and brings it to the leaf level's
# depth. Its nearest hold slack on R26 was 0.28 ns at the fast corner; hold repair follows.
proc eco_buffer_inner_clock_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_} [$net getName]]} continue
    set children 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        incr children
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {$children} {
      set sinks [concat $sinks $registers]
    }
  }
  set index 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set pin [sta::find_pin [string map {\\ ""} "[$inst getName]/CLK"]]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco: clock pin of [$inst getName] not found"
    }
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_clock_sink_$index -net_name eco_clock_sink_net_$index
    set net [[$iterm getNet] getName]
    [$block findNet $net] setSigType CLOCK
    puts "eco: [$inst getName] moved from an inner tree net to its own buffer, net $net"
    incr index
  }
  puts "eco: $index registers on inner tree nets buffered"
  return $index
}
eco_buffer_inner_clock_sinks

buffer_bare_inputs eco
eco_electrical_margin $::env(ECO_ELECTRICAL_MARGIN)
set moved_ties [eco_move_sram_ties fast]
repair_electrical_by_driver slow
eco_redrive_parasitics electrical
slack_line "after slew and capacitance by driver"
buffer_weak_drivers $::env(ECO_DRIVER_BUFFER_DELAY) $::env(ECO_DRIVER_BUFFER_LIMIT) $::env(ECO_SETUP_SLACK_MARGIN)
repair_electrical_by_driver slow
eco_redrive_parasitics driver
slack_line "after driver buffers and a second pass by driver"
# No pin swaps: the extracted parasitics hold a node for each pin, and a swapped input pin finds
# none on its new net, so the repair judges it without that net's wire. On R28's second round the
# repair read +0.041 ns with 22 swaps, and _132448_ (nand4_1, its inputs A and D swapped) ended the
# worst path at -0.254 ns once extracted again, against -0.247 ns before the round (record R28).
repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
slack_line "after resizing"

# USEFUL SKEW AT FAILING CAPTURES
# Resizing alone cannot mend a long path of small cells with nothing to size up: on R30's second
# round u_memory.u_request_pass.tap_out_of_range[26]_reg stayed at -0.065 ns, at the end of a
# 40-stage chain from the request pass's tap registers of o21ai_1, nand2_1 and nand4_1 cells.
# Such a register gets its clock later instead, by a buf_2 of its own at its clock pin, one at a
# time and at most ECO_SKEW_BUFFERS of them, where all of this holds (slow corner for setup, fast
# for hold, flow's extraction):
# - its endpoint misses ECO_SETUP_SLACK_MARGIN, and it is a register with a CLK pin;
# - the paths from its Q meet setup by more than ECO_SKEW_SETUP_ROOM, since they lose what the
#   capture gains;
# - every data input meets hold by more than ECO_SKEW_HOLD_ROOM, since hold loses it too;
# - no port path reaches its D or leaves its Q, since sign-off holds port registers to the mean
#   clock arrival ('signoff help timing', clocks).
# Hold repair follows, in function mode and in scan shift. The clock-target check measures the
# tree with these buffers in it.
proc eco_pin_slack {pins side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -to $pins -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
proc eco_from_slack {pin corner} {
  set paths [find_timing_paths -path_delay max -corner $corner -from $pin -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
proc eco_skew_captures {margin setup_room hold_room limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set added 0
  set registers 0
  foreach end $ends {
    set pin [get_pins $end]
    set instance [$pin instance]
    set name [get_full_name $instance]
    set clk {}
    set q {}
    set data {}
    foreach other [get_pins -of_objects $instance] {
      set lib_pin [get_property $other lib_pin_name]
      if {$lib_pin eq "CLK"} {
        set clk $other
      } elseif {$lib_pin eq "Q"} {
        set q $other
      } elseif {[get_property $other direction] eq "input"} {
        lappend data $other
      }
    }
    if {$clk eq "" || $q eq "" || [get_property $pin lib_pin_name] ne "D"} {
      puts "eco skew: $end is not the D input of a register; left"
      continue
    }
    if {[llength [find_timing_paths -path_delay max -corner slow -from [all_inputs -no_clocks] -to $pin -group_path_count 1]] ||
        [llength [find_timing_paths -path_delay max -corner slow -from $q -to [all_outputs] -group_path_count 1]]} {
      puts "eco skew: $name is on a port path; left"
      continue
    }
    set count 0
    while {$count < $limit} {
      set setup [eco_pin_slack $pin max slow]
      set from [eco_from_slack $q slow]
      set hold [eco_pin_slack $data min fast]
      puts [format "eco skew: %s setup %.3f, from Q %.3f, hold %.3f ns" $name $setup $from $hold]
      if {$setup >= $margin || $from <= $setup_room || $hold <= $hold_room} break
      set inst [sta::sta_to_db_inst $instance]
      set box [$inst getBBox]
      set index "${registers}_$count"
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clk \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_skew_$index -net_name eco_skew_net_$index
      set iterm [$inst findITerm CLK]
      [$iterm getNet] setSigType CLOCK
      incr count
      incr added
    }
    if {$count} { incr registers }
  }
  puts "eco: $added skew buffers at the clock pins of $registers registers"
  return $added
}
eco_skew_captures $::env(ECO_SETUP_SLACK_MARGIN) $::env(ECO_SKEW_SETUP_ROOM) $::env(ECO_SKEW_HOLD_ROOM) \
  $::env(ECO_SKEW_BUFFERS)
slack_line "after skew buffers"
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
slack_line "after hold repair, func"
utl::redirectFileBegin $reports/eco_repaired.txt
slack_line "after repair in function mode; new nets without wire"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
# The shift SDC is read on top: its clocks replace the function mode's, and its case analysis
# holds scan_en and test_mode at 1, which the flow's function SDC leaves free. The function
# mode's hold exceptions stay in force, so a shift-mode hold miss behind one of them is not seen
# here (E31: u_commit.capture_focus[153]_reg, infinite slack here, -0.057 ns in shift alone).
# Reading shift first does not serve either: its port delays then stay in function mode and
# cannot be unset (E32: setup -12.920 ns from scan_in).
read_constraints $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
# The shift-mode hold misses that this session cannot see come from flow/eco_shift_hold.tcl,
# which read the shift constraints alone. A listed register input gets its delay cell only where
# this session finds no hold path to it (the function mode's exception hides it); one with a
# hold path here was in reach of the repair above and is left to it.
proc eco_insert_shift_hold {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set index 0
  set seen 0
  foreach line $lines {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} continue
    lassign [split $line "\t"] name cell
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco: shift-hold endpoint $name is not in the database"
    }
    if {[llength [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]]} {
      incr seen
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_shift_hold_$index -net_name eco_shift_hold_net_$index
    incr index
  }
  puts "eco: $index delay cells for scan-shift hold from [file tail $file]; $seen listed inputs have a hold path here and are left to repair_timing"
}
eco_insert_shift_hold $build/eco_shift_hold.tsv
slack_line "after the scan-shift hold cells, shift constraints on top"
legalize_changed $masters_before $moved_ties
check_placement -verbose

# Nets whose cells were added, resized or moved lose their wires and are routed again.
# Nets on SRAM pins and ports are no longer routed again as a rule: the router's DRT-1010 stop
# on them came only in sessions that had extracted the routed database (record of R14's ECO,
# diagnostics E0, E1 and E8), and this session does not extract.
set after [net_states]
set dirty {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  lappend dirty $name
}
if {$pass eq "plan"} {
  set stream [open $plan_file w]
  foreach name [lsort $dirty] {
    if {[dict exists $before $name]} {
      puts $stream $name
    }
  }
  close $stream
  puts "eco plan: [llength $dirty] nets change, the routed ones listed in $plan_file"
  exit
}
set unplanned 0
foreach name $dirty {
  if {[dict exists $before $name] && $name ni $planned} {
    incr unplanned
  }
}
puts "eco apply: [llength $dirty] nets change, $unplanned of the routed ones not in the plan"
set rerouted 0
foreach name $dirty {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $dirty] nets to route again, $rerouted of them lose their wires"
global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/congestion_eco.rpt -verbose
restore_guides $guides_before

# DETAILED ROUTE
# Each detailed route runs as the routing stage's antenna rounds do: fill cells in place and
# every cell tied to the supplies.
# The router must not run in a session that has extracted the routed database: on R14 that
# alone made it stop on wires it read as non-orthogonal (DRT-1010), and the ECO's reroute
# flooded (500,315 violations at 30 % of its first iteration). Hence flow/eco_extract.tcl.
# Congestion marks come off the guides first (flow/guides.tcl).
proc route {round} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  clear_guide_congestion
  detailed_route -output_drc $::reports/route_drc_eco_$round.rpt -or_seed 1 -verbose 1 \
    -droute_end_iter $::env(DETAIL_ROUTE_END_ITER) -drc_report_iter_step 1
}
route 0

# ANTENNAS
# New buffers and rerouted nets can break the ratios again; the same rounds as after the first
# detailed route. A diode needs a free site, so the fill comes out for each round.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $reports/route_antennas_eco_[expr {$round - 1}].txt]
  puts "eco antenna round $round: $violations nets over the ratio"
  if {!$violations} break
  remove_fillers
  set masters [master_snapshot]
  # The diodes' nets are routed again by the repair's own incremental route, which can detour as
  # the stage's does; the same rule gives them their old guides back (flow/guides.tcl).
  set guides_round [guide_snapshot]
  repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  legalize_changed $masters
  restore_guides $guides_round
  route $round
}
check_antennas -report_file $reports/route_antennas_eco.txt
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

# The database is written before any extraction, which drops the router's patches (as in the
# final stage). The slack after the ECO is measured by flow/eco_report.tcl, in a session of its
# own on the database as written. On R14's ECO (build/c14b) the extraction in this session, after
# its detailed routes, read -13.318 ns of setup slack, and the database was written after it;
# that database was lost before it was read again, so whether the figure came from the repair or
# from extracting in the router's session is not known.
write_db $::env(ECO_OUTPUT)
