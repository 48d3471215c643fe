# Clock targets that sign-off does not measure, at one corner per session:
# insertion delay, skew of unscheduled sinks, clk_smp skew and its offsets against the
# transfer registers, the SRAM clock offsets against their per-corner plan, and the share of
# standard-cell area taken by hold buffers.
# Inputs come from the environment: CHECK_DB, CHECK_CORNER (slow or fast),
# CHECK_LIBS, CHECK_SDC, CHECK_SPEF (or CHECK_ESTIMATE=1 before routing) and CHECK_REPORT.

set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)

# LIMITS
set max_insertion 2.7
set max_core_skew 0.6
set max_smp_skew 0.5
set max_transfer_offset 0.5
set offset_tolerance 0.15
set max_hold_pct 8.0
set planned_offset [dict create slow -0.90 fast -0.43]
set planned_latency [dict create slow 1.10 fast 0.53]
set planned_smp_offset 0.10

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE)} {
  # The flow's RC_TCL sets both corners and this session holds one, so the platform's nominal
  # figures are taken.
  source $::env(PLATFORM_RC)
  estimate_parasitics -placement
} else {
  error "check_clock_targets: no parasitics: set CHECK_SPEF, or CHECK_ESTIMATE=1 before routing"
}
sta::worst_slack_cmd max

# LATENCIES
# Late arrival of the rising edge at each sink, in ns, keyed by clock.
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$edge ne "rise"} continue
    dict set found $clock [expr {$time * 1e9}]
  }
  return $found
}

set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[sta::get_name $cell] eq "sg13g2_slgcp_1"} continue
  dict for {clock time} [late_arrival $pin] {
    set kind [expr {[sta::get_name $cell] eq $sram_master ? "sram" : "register"}]
    dict lappend sinks $clock [list [get_full_name $pin] $kind $time]
  }
}
foreach clock {clk_core clk_smp pclk} {
  if {![dict exists $sinks $clock]} {
    error "check_clock_targets: no sink of $clock was timed"
  }
}

proc stats {entries} {
  set times [lmap entry $entries {lindex $entry 2}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

set failures 0
set lines {}
proc verdict {name value limit ok} {
  upvar lines lines failures failures
  if {!$ok} { incr failures }
  lappend lines [format "%-44s %9.3f %9s  %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

# CLK_CORE
set core [dict get $sinks clk_core]
set sram [lsearch -all -inline -index 1 $core sram]
set unscheduled [lsearch -all -inline -index 1 $core register]
if {[llength $sram] != 8} {
  error "check_clock_targets: expected 8 SRAM clock pins on clk_core, found [llength $sram]"
}
lassign [stats $core] core_min core_mean core_max core_count
lassign [stats $unscheduled] reg_min reg_mean reg_max reg_count
verdict "clk_core insertion delay, worst sink" $core_max "<= $max_insertion" [expr {$core_max <= $max_insertion}]
verdict "clk_core skew, unscheduled sinks" [expr {$reg_max - $reg_min}] "<= $max_core_skew" [expr {$reg_max - $reg_min <= $max_core_skew}]

# SRAM OFFSETS
set plan [dict get $planned_offset $corner]
foreach entry [lsort -index 0 $sram] {
  lassign $entry name kind time
  set offset [expr {$time - $reg_mean}]
  verdict "offset $name" $offset "[format %.2f $plan]+-$offset_tolerance" [expr {abs($offset - $plan) <= $offset_tolerance}]
}

# CLK_SMP AND THE TRANSFER
set smp [dict get $sinks clk_smp]
lassign [stats $smp] smp_min smp_mean smp_max smp_count
verdict "clk_smp skew" [expr {$smp_max - $smp_min}] "<= $max_smp_skew" [expr {$smp_max - $smp_min <= $max_smp_skew}]

set transfer {}
foreach path [find_timing_paths -from [get_clocks clk_smp] -to [get_clocks clk_core] -group_path_count 100000 -endpoint_path_count 1] {
  lappend transfer [get_full_name [$path pin]]
}
set transfer [lsort -unique $transfer]
if {![llength $transfer]} {
  error "check_clock_targets: no clk_smp to clk_core path found"
}
set transfer_times {}
foreach entry $unscheduled {
  lassign $entry name kind time
  set data [string map {/CLK /D} $name]
  if {$data in $transfer} { lappend transfer_times $time }
}
if {![llength $transfer_times]} {
  error "check_clock_targets: the transfer registers were not found among the clk_core sinks"
}
set transfer_min [tcl::mathfunc::min {*}$transfer_times]
set transfer_max [tcl::mathfunc::max {*}$transfer_times]
set worst_pair [expr {max(abs($smp_max - $transfer_min), abs($transfer_max - $smp_min))}]
verdict "clk_smp to transfer registers, worst pair" $worst_pair "<= $max_transfer_offset" [expr {$worst_pair <= $max_transfer_offset}]
set transfer_mean [expr {[tcl::mathop::+ {*}$transfer_times] / [llength $transfer_times]}]
set smp_offset [expr {$smp_mean - $transfer_mean}]
verdict "clk_smp offset, mean over transfer mean" $smp_offset "[format %.2f $planned_smp_offset]+-$offset_tolerance" \
  [expr {abs($smp_offset - $planned_smp_offset) <= $offset_tolerance}]

# HOLD BUFFERS
# Buffers that hold repair inserted (named hold*), against all standard cells but fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area <= 0.0} {
  error "check_clock_targets: no standard cells in $::env(CHECK_DB)"
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
verdict "hold buffers, % of standard-cell area" $hold_pct "<= $max_hold_pct" [expr {$hold_pct <= $max_hold_pct}]

# REPORT
set handle [open $report w]
puts $handle "corner $corner"
puts $handle [format "%-10s %8s %8s %8s %8s" clock sinks min mean max]
puts $handle [format "%-10s %8d %8.3f %8.3f %8.3f" clk_core $reg_count $reg_min $reg_mean $reg_max]
lassign [stats $sram] sram_min sram_mean sram_max sram_count
puts $handle [format "%-10s %8d %8.3f %8.3f %8.3f" "SRAM A_CLK" $sram_count $sram_min $sram_mean $sram_max]
puts $handle [format "%-10s %8d %8.3f %8.3f %8.3f" clk_smp $smp_count $smp_min $smp_mean $smp_max]
puts $handle [format "%-10s %8d %8.3f %8.3f %8.3f" transfer [llength $transfer_times] $transfer_min $transfer_mean $transfer_max]
lassign [stats [dict get $sinks pclk]] p_min p_mean p_max p_count
puts $handle [format "%-10s %8d %8.3f %8.3f %8.3f" pclk $p_count $p_min $p_mean $p_max]
puts $handle "planned SRAM latency [dict get $planned_latency $corner] ns, achieved mean [format %.3f $sram_mean] ns"
puts $handle ""
foreach line $lines {
  puts $handle $line
}
close $handle

foreach line $lines {
  puts $line
}
if {$failures} {
  puts "check_clock_targets: FAIL: $failures of [llength $lines] targets missed at the $corner corner"
  exit 1
}
puts "check_clock_targets: PASS at the $corner corner"
