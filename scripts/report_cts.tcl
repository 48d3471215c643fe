set build $::env(BUILD)
set reports $build/reports

source flow/libs.tcl
read_db $build/3_cts.odb
source $::env(RC_TCL)
source flow/clock_wires.tcl
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

set summary [open $reports/cts_summary.txt w]
proc out {args} {
  puts $::summary [format {*}$args]
}

# Latency of one clock pin, {corner ns}, midway between early and late.
proc pin_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] != 1} {
    error "[get_full_name $pin] sees [dict size $times] clocks"
  }
  return [dict map {corner time} [lindex $times 1] {expr {$time * 1e9}}]
}

proc spread {values} {
  set count [llength $values]
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] \
    [tcl::mathfunc::max {*}$values] $count]
}

# SLACK
out "%-24s %9s" "check" "ns"
foreach {label check corner} {"setup WNS, slow" max slow "setup TNS, slow" max slow "hold WNS, fast" min fast "hold TNS, fast" min fast} {
  if {[string match *WNS* $label]} {
    set value [sta::worst_slack -$check -corner $corner]
  } else {
    set value [sta::total_negative_slack -$check -corner $corner]
  }
  out "%-24s %9.3f" $label $value
}

# CLOCK LATENCY
# Register clock pins only, as the port budgets count them. The SRAMs follow below.
set macros [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macros]
out "\n%-10s %-6s %7s %7s %7s %7s %6s" clock corner min mean max skew pins
set means {}
dict for {clock pins} $latencies {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e9}]
    }
  }
  foreach corner {slow fast} {
    lassign [spread [dict get $times $corner]] low mean high count
    dict set means $clock $corner $mean
    out "%-10s %-6s %7.3f %7.3f %7.3f %7.3f %6d" $clock $corner $low $mean $high [expr {$high - $low}] $count
  }
}

# SRAM CLOCKS
lassign $::env(SRAM_CLOCK_LEAD) lead_slow lead_fast
set plan [dict create slow $lead_slow fast $lead_fast]
out "\n%-6s %-6s %9s %9s %9s %9s" bank corner latency lead plan error
set banks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM)" *]] {
  if {[regexp {g_bank\[(\d+)\].*/A_CLK$} [get_full_name $pin] -> bank]} {
    lappend banks [list $bank $pin]
  }
}
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry bank pin
  dict for {corner time} [pin_latency $pin] {
    set lead [expr {[dict get $means clk_core $corner] - $time}]
    out "%-6s %-6s %9.3f %9.3f %9.3f %+9.3f" $bank $corner $time $lead [dict get $plan $corner] \
      [expr {$lead - [dict get $plan $corner]}]
  }
}

# TRANSFER BRANCH
set transfer {}
foreach path [find_timing_paths -from [get_clocks clk_smp] -to [get_clocks clk_core] \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [[get_property $path endpoint] instance]
  if {[get_pins -quiet [get_full_name $cell]/GCLK] eq ""} {
    dict set transfer [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0] 1
  }
}
set transfer_times {}
foreach pin [dict keys $transfer] {
  dict for {corner time} [pin_latency $pin] {
    dict lappend transfer_times $corner $time
  }
}
set smp_times {}
dict for {pin corners} [dict get $latencies clk_smp] {
  dict for {corner time} $corners {
    dict lappend smp_times $corner [expr {$time * 1e9}]
  }
}
out "\n%-6s %9s %9s %9s %9s %9s %10s" corner transfer skew clk_smp skew lag worst_pair
foreach corner {slow fast} {
  lassign [spread [dict get $transfer_times $corner]] transfer_low transfer_mean transfer_high
  lassign [spread [dict get $smp_times $corner]] smp_low smp_mean smp_high
  set worst [expr {max($smp_high - $transfer_low, $transfer_high - $smp_low)}]
  out "%-6s %9.3f %9.3f %9.3f %9.3f %9.3f %10.3f" $corner $transfer_mean [expr {$transfer_high - $transfer_low}] \
    $smp_mean [expr {$smp_high - $smp_low}] [expr {$smp_mean - $transfer_mean}] $worst
}
out "(%d transfer registers; worst pair is the largest clk_smp to clk_core latency gap over them)" [dict size $transfer]

# HOLD BUFFERS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
out "\nhold buffers %d, %.0f um2, %.2f %% of %.0f um2 standard-cell area" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area
close $summary
puts [exec cat $reports/cts_summary.txt]
