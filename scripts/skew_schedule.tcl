set corner $::env(SKEW_CORNER)
set output $::env(SKEW_OUT)
if {$corner ni {slow fast}} {
  error "skew_schedule: SKEW_CORNER is '$corner', not slow or fast"
}

# DESIGN
# A Liberty of the other corner would time the session at the wrong corner, so each one must
# carry the corner in its name, as the kit's views do.
if {![llength $::env(SKEW_LIBS)]} {
  error "skew_schedule: SKEW_LIBS is empty"
}
foreach lib $::env(SKEW_LIBS) {
  if {![file readable $lib]} {
    error "skew_schedule: cannot read Liberty $lib"
  }
  if {![string match *_${corner}_* [file tail $lib]]} {
    error "skew_schedule: $lib is not a $corner corner view"
  }
  read_liberty $lib
}
foreach file [list $::env(SKEW_DB) $::env(SKEW_SPEF) {*}$::env(SKEW_SDC)] {
  if {![file readable $file]} {
    error "skew_schedule: cannot read $file"
  }
}
if {![string match *_${corner}.spef [file tail $::env(SKEW_SPEF)]]} {
  error "skew_schedule: $::env(SKEW_SPEF) is not a $corner corner SPEF"
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
foreach sdc $::env(SKEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# A SPEF of another database reads with warnings and leaves nets bare, so both fail the run.
# The tree's dummy loads and the unused SRAM outputs drive nets without loads, which the
# extraction skips. Any other bare driver fails.
utl::teeStringBegin
read_spef $::env(SKEW_SPEF)
set log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING [^\]]+\].*$} $log warning]} {
  error "skew_schedule: $::env(SKEW_SPEF): $warning"
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $log -> \
        bare bare_names partial partial_names]} {
  error "skew_schedule: no annotation report for $::env(SKEW_SPEF)"
}
if {$partial} {
  error "skew_schedule: $::env(SKEW_SPEF) annotates $partial drivers in part, for example [lindex $partial_names 0]"
}
set loaded {}
foreach name $bare_names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "skew_schedule: cannot find the unannotated driver $name"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "skew_schedule: $::env(SKEW_SPEF) leaves [llength $loaded] loaded drivers unannotated, for example [lindex $loaded 0]"
}
puts "skew_schedule: $::env(SKEW_SPEF) annotates every loaded driver ([llength $bare_names] drivers without loads)"
sta::worst_slack_cmd max

# ARRIVALS
# Rising-edge arrival at a clock pin in ns, early (min) or late (max), for one clock.
proc arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key name scene edge
    if {$name eq $clock && $edge eq "rise"} {
      return [expr {$time * 1e9}]
    }
  }
  error "skew_schedule: [get_full_name $pin] sees no rising edge of $clock"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc span {values} {
  return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# Registers of a clock (clock pins), leaving out clock gates and the SRAMs.
proc registers {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match sg13g2_slgcp_* $master] || $master eq $::env(SRAM)} continue
    lappend found $pin
  }
  if {![llength $found]} {
    error "skew_schedule: no register of $clock"
  }
  return $found
}

proc latencies {pins clock side} {
  return [lmap pin $pins {arrival $pin $clock $side}]
}

proc worst {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set core_registers [registers clk_core]
set core_late [mean [latencies $core_registers clk_core max]]
set core_early [mean [latencies $core_registers clk_core min]]

# SRAM CLOCK PINS
set banks {}
foreach cell [get_cells -filter "ref_name == $::env(SRAM)" *] {
  if {![regexp {g_bank\[(\d+)\]} [get_full_name $cell] -> bank]} {
    error "skew_schedule: SRAM [get_full_name $cell] is in no bank"
  }
  set pin [get_pins -quiet [get_full_name $cell]/A_CLK]
  if {$pin eq ""} {
    error "skew_schedule: [get_full_name $cell] has no A_CLK pin"
  }
  dict set banks $bank [list $cell $pin]
}
for {set bank 0} {$bank < 8} {incr bank} {
  if {![dict exists $banks $bank]} {
    error "skew_schedule: no SRAM clock pin of bank $bank"
  }
}
if {[dict size $banks] != 8} {
  error "skew_schedule: [dict size $banks] SRAM banks, expected 8"
}

# Read side: paths launched at the bank's A_CLK. Address side: clk_core paths into its
# address, data, mask and enable pins.
proc sram_sides {cell pin} {
  set inputs {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {/A_(ADDR|DIN|BM|MEN|WEN|REN)} [get_full_name $input]]} {
      lappend inputs $input
    }
  }
  set found {}
  foreach side {max min} {
    dict set found read_$side [worst [find_timing_paths -from $pin -path_delay $side -group_path_count 1]]
    dict set found address_$side [worst [find_timing_paths -from [get_clocks clk_core] -to $inputs \
      -path_delay $side -group_path_count 1]]
  }
  dict for {name slack} $found {
    if {$slack eq ""} {
      error "skew_schedule: no $name path at [get_full_name $pin]"
    }
  }
  return $found
}

set sram_rows {}
dict for {bank entry} $banks {
  lassign $entry cell pin
  dict set sram_rows $bank [dict create pin [get_full_name $pin] \
    late [arrival $pin clk_core max] early [arrival $pin clk_core min] achieved [sram_sides $cell $pin]]
}

# The lead comes off by putting every A_CLK at the register mean, early and late.
set sram_pins [lmap entry [dict values $banks] {lindex $entry 1}]
set_clock_latency -min $core_early $sram_pins
set_clock_latency -max $core_late $sram_pins
dict for {bank entry} $banks {
  dict set sram_rows $bank removed [sram_sides {*}$entry]
}
unset_clock_latency $sram_pins
sta::worst_slack_cmd max

# TRANSFER REGISTERS AND CLK_SMP
set transfer {}
foreach path [find_timing_paths -from [get_clocks clk_smp] -to [get_clocks clk_core] \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [[get_property $path endpoint] instance]
  if {[get_pins -quiet [get_full_name $cell]/GCLK] ne ""} continue
  dict set transfer [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0] 1
}
set transfer [dict keys $transfer]
if {![llength $transfer]} {
  error "skew_schedule: no clk_smp to clk_core transfer register"
}
set smp_registers [registers clk_smp]
set transfer_late [latencies $transfer clk_core max]
set smp_late [latencies $smp_registers clk_smp max]
set lag [expr {[mean $smp_late] - [mean $transfer_late]}]

proc transfer_slack {} {
  set found {}
  foreach side {max min} {
    set slack [worst [find_timing_paths -from [get_clocks clk_smp] -to [get_clocks clk_core] \
      -path_delay $side -group_path_count 1]]
    if {$slack eq ""} {
      error "skew_schedule: no clk_smp to clk_core path"
    }
    dict set found transfer_$side $slack
  }
  return $found
}

# The lag comes off as a source latency on clk_smp, which moves its whole tree.
set smp_achieved [transfer_slack]
set_clock_latency -source [expr {-$lag}] [get_clocks clk_smp]
set smp_removed [transfer_slack]
unset_clock_latency -source [get_clocks clk_smp]
sta::worst_slack_cmd max

# CLOCK GATES
# A latency set on a gate's CLK pin would stop the clock at the gate, so the gates' lead is
# taken off by arithmetic: the gating check moves with the capture edge at CLK, setup with the
# early arrival and hold with the late one.
set gates {}
set gate_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_slgcp_* [$master getName]]} {
      lappend gate_cells {*}[get_cells -quiet -filter "ref_name == [$master getName]" *]
    }
  }
}
foreach cell $gate_cells {
  set pin [get_pins [get_full_name $cell]/CLK]
  set clocks [lsort -unique [lmap key [dict keys [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]] {lindex $key 0}]]
  dict lappend gates [join $clocks ,] $pin
}
if {![dict exists $gates clk_core]} {
  error "skew_schedule: no clock gate on clk_core"
}
set gate_pins [dict get $gates clk_core]
set gate_late {}
set gate_setup {}
set gate_hold {}
set gate_shift_setup {}
set gate_shift_hold {}
foreach pin $gate_pins {
  set late [arrival $pin clk_core max]
  set early [arrival $pin clk_core min]
  lappend gate_late $late
  set enable [get_pins [get_full_name [$pin instance]]/GATE]
  foreach side {max min} {
    set slack [worst [find_timing_paths -to $enable -path_delay $side -group_path_count 1]]
    if {$slack eq ""} continue
    if {$side eq "max"} {
      lappend gate_setup $slack
      lappend gate_shift_setup [expr {$slack + ($core_early - $early)}]
    } else {
      lappend gate_hold $slack
      lappend gate_shift_hold [expr {$slack - ($core_late - $late)}]
    }
  }
}
if {![llength $gate_setup] || ![llength $gate_hold]} {
  error "skew_schedule: no gating check on the clk_core clock gates"
}
set other_gates {}
dict for {clocks pins} $gates {
  if {$clocks eq "clk_core"} continue
  if {[llength [split $clocks ,]] != 1} {
    error "skew_schedule: clock gates see several clocks: $clocks"
  }
  set mean_register [mean [latencies [registers $clocks] $clocks max]]
  set offsets [lmap pin $pins {expr {[arrival $pin $clocks max] - $mean_register}}]
  dict set other_gates $clocks [list [llength $pins] {*}[span $offsets]]
}

# OUTPUT
# One JSON object per corner. Names hold no quote or backslash, and numbers are in ns.
proc number {value} {
  return [format %.4f $value]
}

proc object {pairs} {
  set items {}
  foreach {key value} $pairs {
    lappend items "\"$key\": $value"
  }
  return "{[join $items {, }]}"
}

proc slacks {found} {
  set pairs {}
  dict for {key value} $found {
    lappend pairs $key [number $value]
  }
  return [object $pairs]
}

set rows {}
dict for {bank row} $sram_rows {
  lappend rows "\"$bank\": [object [list pin \"[dict get $row pin]\" late [number [dict get $row late]] \
    early [number [dict get $row early]] achieved [slacks [dict get $row achieved]] \
    removed [slacks [dict get $row removed]]]]"
}
set others {}
dict for {clocks figures} $other_gates {
  lassign $figures count low average high
  lappend others "\"$clocks\": [object [list count $count offset_min [number $low] offset_mean [number $average] offset_max [number $high]]]"
}
lassign [span $gate_late] gate_min gate_mean gate_max
lassign [span $transfer_late] transfer_min transfer_mean transfer_max
lassign [span $smp_late] smp_min smp_mean smp_max

set handle [open $output w]
puts $handle [object [list \
  corner \"$corner\" \
  registers [object [list count [llength $core_registers] late [number $core_late] early [number $core_early]]] \
  sram "{[join $rows {, }]}" \
  transfer [object [list count [llength $transfer] min [number $transfer_min] mean [number $transfer_mean] max [number $transfer_max]]] \
  smp [object [list count [llength $smp_registers] min [number $smp_min] mean [number $smp_mean] max [number $smp_max] \
    achieved [slacks $smp_achieved] removed [slacks $smp_removed]]] \
  gates [object [list count [llength $gate_pins] min [number $gate_min] mean [number $gate_mean] max [number $gate_max] \
    achieved [object [list setup [number [tcl::mathfunc::min {*}$gate_setup]] hold [number [tcl::mathfunc::min {*}$gate_hold]]]] \
    removed [object [list setup [number [tcl::mathfunc::min {*}$gate_shift_setup]] hold [number [tcl::mathfunc::min {*}$gate_shift_hold]]]]]] \
  other_gates "{[join $others {, }]}"]]
close $handle
puts "skew_schedule: $corner corner written to $output"
