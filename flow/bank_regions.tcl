# BANK REGIONS
# The placer reads wire length as if a net could cross an SRAM, but a bank blocks Metal1 to
# Metal4 and a channel opens only at its spine end. Left free, it put part of a bank's logic
# on the far side of the bank below (design review, case R3-5; run R2: 349 of bank 3's flops
# and 447 of bank 7's south of banks 2 and 6), and those nets ran around the bank's end.
# Each bank whose pins face a channel gets a region made of that channel and a strip of the
# spine at the channel's mouth, sized for its logic: its registers, and every cell whose whole
# fan-out ends in the bank or whose whole fan-in starts there. Banks 4s+2 face the open area
# south of the column and need no region.
# The regions hold only during global placement. The placer keeps other cells out of them, and
# the tree and the repair steps would add cells to no region, so they are removed before
# legalization; the cells then stay where the placer put them, give or take legalization.

proc bank_of_inst {inst} {
  if {[regexp {^u_memory\.g_bank\\\[(\d+)\\\]\.} [$inst getName] -> bank]} {
    return $bank
  }
  return -1
}

# Registers, latches, clock gates and macros end a cone; the rest is logic to be traced.
proc is_cone_end {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [$master getName]]
}

# The bank in which the whole cone of a cell ends, -1 for a mixed or outside cone, -2 for
# a cell with no loads or drivers in that direction.
proc cone_bank {inst direction} {
  global cone_memo
  set key "$direction,[$inst getId]"
  if {[info exists cone_memo($key)]} { return $cone_memo($key) }
  set cone_memo($key) -1
  set found -2
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set io [$iterm getIoType]
    if {($direction eq "out" && $io ne "OUTPUT") || ($direction eq "in" && $io ne "INPUT")} continue
    if {[llength [$net getBTerms]]} { set cone_memo($key) -1; return -1 }
    foreach other [$net getITerms] {
      set other_io [$other getIoType]
      if {($direction eq "out" && $other_io ne "INPUT") || ($direction eq "in" && $other_io ne "OUTPUT")} continue
      set next [$other getInst]
      if {[is_cone_end $next]} {
        set bank [bank_of_inst $next]
      } else {
        set bank [cone_bank $next $direction]
        if {$bank == -2} continue
      }
      if {$bank < 0 || ($found >= 0 && $bank != $found)} { set cone_memo($key) -1; return -1 }
      set found $bank
    }
  }
  set cone_memo($key) $found
  return $found
}

proc make_bank_regions {utilization spine_max} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[is_cone_end $inst]} {
      set bank [bank_of_inst $inst]
    } else {
      set bank [cone_bank $inst out]
      if {$bank < 0} { set bank [cone_bank $inst in] }
    }
    if {$bank < 0 || $bank % 4 == 2} continue
    dict lappend members $bank $inst
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $area $bank]} {
      set cell_area [expr {$cell_area + [dict get $area $bank]}]
    }
    dict set area $bank $cell_area
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_bank\\\[(\d+)\\\]} [$inst getName] -> bank]} {
      set sram($bank) [$inst getBBox]
    }
  }
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  # The channel between a bank and its partner, and the strip of spine beside the pair.
  foreach {banks partner} {{0 1} {} {3} 2 {4 5} {} {7} 6} {
    set first [lindex $banks 0]
    set members_area 0.0
    foreach bank $banks { set members_area [expr {$members_area + [dict get $area $bank]}] }
    if {[llength $banks] == 2} {
      set low $sram([lindex $banks 0])
      set high $sram([lindex $banks 1])
    } else {
      set low $sram($partner)
      set high $sram($first)
    }
    set west [expr {$first < 4}]
    set x0 [$low xMin]
    set x1 [$low xMax]
    set channel [list $x0 [expr {[$low yMax] + $halo}] $x1 [expr {[$high yMin] - $halo}]]
    set channel_area [expr {double($x1 - $x0) * ([lindex $channel 3] - [lindex $channel 1]) / $dbu / $dbu}]
    set strip_y0 [expr {[llength $banks] == 2 ? [$low yMin] : [$low yMax] + $halo}]
    set strip_y1 [$high yMax]
    set height [expr {double($strip_y1 - $strip_y0) / $dbu}]
    set width [expr {max(20.0, ($members_area / $utilization - $channel_area) / $height)}]
    set width [expr {min($width, $spine_max)}]
    set w [expr {round($width * $dbu)}]
    if {$west} {
      set strip [list [expr {$x1 + $halo}] $strip_y0 [expr {$x1 + $halo + $w}] $strip_y1]
    } else {
      set strip [list [expr {$x0 - $halo - $w}] $strip_y0 [expr {$x0 - $halo}] $strip_y1]
    }
    set name "bank_[join $banks _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $::bank_region_type
    odb::dbBox_create $region {*}$channel
    odb::dbBox_create $region {*}$strip
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach bank $banks {
      foreach inst [dict get $members $bank] {
        $group addInst $inst
        incr count
      }
    }
    puts [format "region %s: %d cells, %.0f um2; channel %.0f um2, spine strip %.1f x %.1f um, %.0f %% full" \
      $name $count $members_area $channel_area $width $height \
      [expr {100.0 * $members_area / ($channel_area + $width * $height)}]]
  }
}

proc remove_bank_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
