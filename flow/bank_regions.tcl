# BANK REGIONS
# The placer reads wire length as if a net could cross an SRAM, but a bank blocks Metal1 to
# Metal4 and its channel opens only to the south. Left free, it filled the channels with
# unrelated logic and put part of a bank's logic behind the bank (run R6).
# Each facing pair gets a region made of its channel, sized by the floorplan for its logic: the
# registers of both banks, and every cell whose whole fan-out ends in one of them or whose whole
# fan-in starts there. Other cells stay out.
# The regions hold only during global placement. The tree and the repair steps would add cells
# to no region, so they are removed before legalization; the cells then stay where the placer
# put them, give or take legalization.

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

proc make_bank_regions {} {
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
    if {$bank < 0} continue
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
  # Each facing pair's channel, between the two pin edges and from the banks' foot to the
  # core top, holds the logic of both banks and nothing else.
  for {set pair 0} {$pair < 4} {incr pair} {
    set left $sram([expr {2 * $pair}])
    set right $sram([expr {2 * $pair + 1}])
    set channel [list [expr {[$left xMax] + $halo}] [$left yMin] [expr {[$right xMin] - $halo}] [$left yMax]]
    set channel_area [expr {double([lindex $channel 2] - [lindex $channel 0]) * ([lindex $channel 3] - [lindex $channel 1]) / $dbu / $dbu}]
    set name "bank_[expr {2 * $pair}]_[expr {2 * $pair + 1}]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $::bank_region_type
    odb::dbBox_create $region {*}$channel
    set group [odb::dbGroup_create $region $name]
    set members_area 0.0
    set count 0
    foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set members_area [expr {$members_area + [dict get $area $bank]}]
      foreach inst [dict get $members $bank] {
        $group addInst $inst
        incr count
      }
    }
    puts [format "region %s: %d cells, %.0f um2; channel %.0f um2, %.0f %% full" \
      $name $count $members_area $channel_area [expr {100.0 * $members_area / $channel_area}]]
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
