set build $::env(BUILD)
set reports $build/reports

source flow/libs.tcl
read_db $build/2_place.odb
source $::env(RC_TCL)
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports] == 1} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_buf_* { set iterm [$driver findITerm A] }
      sg13g2_slgcp_* { set iterm [$driver findITerm CLK] }
      default { error "clock net [$net getName] is driven by [[$driver getMaster] getName]" }
    }
  }
}

# Centre of an instance or a port in microns.
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# SCAN FLOPS BY DOMAIN
set chain_domains {clk_core clk_core clk_core clk_core clk_core clk_core clk_smp pclk}
if {[llength $chain_domains] != $::env(SCAN_CHAINS)} {
  error "[llength $chain_domains] chains planned, SCAN_CHAINS is $::env(SCAN_CHAINS)"
}
foreach domain [lsort -unique $chain_domains] {
  set flops($domain) {}
}
set scan_flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [string match sg13g2_slgcp_* [$master getName]]} continue
  if {![string match sg13g2_sdfrbpq_* [$master getName]]} {
    error "[$inst getName] ([$master getName]) is a register without scan"
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {![info exists flops($domain)]} {
    error "[$inst getName] is clocked from $domain, which has no chain"
  }
  lappend flops($domain) $inst
  lappend scan_flops $inst
  dict set domain_of $inst $domain
}
foreach domain [array names flops] {
  puts "$domain: [llength $flops($domain)] scan flops"
}

# SYNCHRONIZER PAIRS
# A first stage is stitched straight into the flop it feeds, so that its output has no other load
# and no chain can end on it.
set follower [dict create]
foreach inst $scan_flops {
  if {![regexp {\.stage1[^.]*$} [$inst getName]]} continue
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCE] ne "NULL"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "first stage [$inst getName] feeds [llength $next] flops"
  }
  dict set follower $inst [lindex $next 0]
}
set second_stages [dict values $follower]
puts "[dict size $follower] synchronizer first stages"

# A unit is a flop, or a first stage with its second, placed at its first flop.
proc units {insts} {
  set result {}
  foreach inst $insts {
    if {$inst in $::second_stages} continue
    set members [list $inst]
    if {[dict exists $::follower $inst]} {
      lappend members [dict get $::follower $inst]
    }
    lappend result [list $members {*}[centre $inst]]
  }
  return $result
}

# Sweeps units east or west in columns, each column up or down in turn. The column width
# sqrt(3 w h / n) keeps the climb along the columns, (w / width) h, and the steps within them,
# about n width / 3, at their smallest sum.
proc sweep {units direction} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set width [expr {max(sqrt(3.0 * $w * $h / [llength $units]), 5.0)}]
  set keyed {}
  foreach unit $units {
    lassign $unit members x y
    set column [expr {int(floor($x / $width))}]
    set rise [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {$direction * $column}] $rise $members]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [concat {*}[lmap entry $keyed {lindex $entry 2}]]
}

# Every chain starts and ends on the west edge, so it runs east through the south half of its
# flops and comes back through the north half.
proc order {units} {
  set units [lsort -real -index 2 $units]
  set half [expr {[llength $units] / 2}]
  return [concat [sweep [lrange $units 0 $half-1] 1] [sweep [lrange $units $half end] -1]]
}

# CHAIN ORDER
# The clk_core flops are cut into horizontal bands of equal count, one band a chain.
set core_chains [llength [lsearch -all $chain_domains clk_core]]
set core_units [lsort -real -index 2 [units $flops(clk_core)]]
set core_total [llength $flops(clk_core)]
set band 0
set count 0
set bands [lrepeat $core_chains {}]
foreach unit $core_units {
  lset bands $band [concat [lindex $bands $band] [list $unit]]
  incr count [llength [lindex $unit 0]]
  if {$count >= round(double($core_total) * ($band + 1) / $core_chains)} {
    incr band
  }
}
set chains {}
foreach band_units $bands {
  lappend chains [order $band_units]
}
foreach domain [lrange $chain_domains $core_chains end] {
  lappend chains [order [units $flops($domain)]]
}

# STITCHING
# SE pins join the net behind the scan_en input buffer, as the clock gates' SCE pins do.
set enable_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $enable_loads] != 1} {
  error "scan_en has [llength $enable_loads] loads, expected its input buffer"
}
set enable_net [[[[lindex $enable_loads 0] getInst] findITerm X] getNet]
set buffer_master [$db findMaster sg13g2_buf_1]

for {set index 0} {$index < [llength $chains]} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst [lindex $chains $index] {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable_net
    set net [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low. The tie cell gives way to a buffer of the same width.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tie [[lindex [$out_net getITerms] 0] getInst]
  if {[llength [$out_net getITerms]] != 1 || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
    error "scan_out\[$index\] is not driven by a single tie cell"
  }
  set location [$tie getLocation]
  set orient [$tie getOrient]
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  $buffer setOrient $orient
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
}

# PORT BUFFERS
source flow/port_buffers.tcl
buffer_bare_inputs scan

# REPAIR AND LEGALIZATION
# Every SE pin joins one net, and an SI pin takes about 950 Q nets past Liberty's fanout limit
# of 8. Setup is repaired after the clock tree, with real clock arrivals. A setup repair here
# made no progress in 20 minutes on run R7's placement.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# CHAIN CHECKS
# Loads behind a net, through buffers. Only scan_out ports count among the ports.
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend result {*}[loads [[$inst findITerm X] getNet]]
    } else {
      lappend result $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend result $bterm
    }
  }
  return $result
}

set failures {}

set flop_enables 0
set gate_enables 0
foreach iterm [loads $enable_net] {
  if {[$iterm getObjectType] != $::odb::dbITermObj || [[$iterm getMTerm] getName] ne "SCE"} continue
  if {[dict exists $domain_of [$iterm getInst]]} {
    incr flop_enables
  } else {
    incr gate_enables
  }
}
set clock_gates [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_slgcp_*]]
if {$flop_enables != [llength $scan_flops] || $gate_enables != $clock_gates} {
  lappend failures "scan_en reaches $flop_enables of [llength $scan_flops] flops and $gate_enables of $clock_gates clock gates"
}

# Each chain is walked from its scan_in through the SI pins to its scan_out.
set on_chain [dict create]
set rows {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set domain [lindex $chain_domains $index]
  set start [$block findBTerm "scan_in\[$index\]"]
  set net [$start getNet]
  set position [centre $start]
  set wire 0.0
  set walked {}
  while {1} {
    set sinks {}
    foreach load [loads $net] {
      if {[$load getObjectType] == $::odb::dbBTermObj || [[$load getMTerm] getName] eq "SCD"} {
        lappend sinks $load
      }
    }
    if {[llength $sinks] != 1} {
      lappend failures "chain $index: net [$net getName] reaches [llength $sinks] SI pins or scan outputs"
      break
    }
    set sink [lindex $sinks 0]
    if {[$sink getObjectType] == $::odb::dbBTermObj} {
      if {[$sink getName] ne "scan_out\[$index\]"} {
        lappend failures "chain $index ends on [$sink getName]"
      }
      set next [centre $sink]
    } else {
      set inst [$sink getInst]
      set next [centre $inst]
    }
    set wire [expr {$wire + abs([lindex $next 0] - [lindex $position 0]) + abs([lindex $next 1] - [lindex $position 1])}]
    set position $next
    if {[$sink getObjectType] == $::odb::dbBTermObj} break

    if {[dict exists $on_chain $inst]} {
      lappend failures "[$inst getName] is on chains [dict get $on_chain $inst] and $index"
      break
    }
    if {[dict get $domain_of $inst] ne $domain} {
      lappend failures "chain $index ($domain) holds [$inst getName] of [dict get $domain_of $inst]"
    }
    dict set on_chain $inst $index
    lappend walked $inst
    set net [[$inst findITerm Q] getNet]
  }

  foreach inst $walked next [lrange $walked 1 end] {
    if {[dict exists $follower $inst] && $next ne [dict get $follower $inst]} {
      lappend failures "chain $index: first stage [$inst getName] is not followed by its second stage"
    }
  }
  set first [expr {[llength $walked] ? [[lindex $walked 0] getName] : "-"}]
  set last [expr {[llength $walked] ? [[lindex $walked end] getName] : "-"}]
  lappend rows [list $index $domain [llength $walked] [format %.1f [expr {$wire / 1000}]] $first $last]
}
if {[dict size $on_chain] != [llength $scan_flops]} {
  lappend failures "[dict size $on_chain] of [llength $scan_flops] scan flops are on a chain"
}

set core_lengths [lmap row [lrange $rows 0 $core_chains-1] {lindex $row 2}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
  lappend failures "clk_core chains are not balanced: $core_lengths"
}

# REPORT
set columns "%-5s  %-8s  %6s  %7s  %-48s  %s"
set lines [list [format $columns chain domain length wire_mm first last]]
foreach row $rows {
  lappend lines [format $columns {*}$row]
}
lappend lines "" "[dict size $on_chain] of [llength $scan_flops] scan flops on [llength $chains] chains"
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
set report [open $reports/scan_chains.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $failures]} {
  error "scan chain checks failed, see $reports/scan_chains.txt"
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $build/2_3_scan_stitch.odb
write_def $build/2_3_scan_stitch.def
