# Procedures on the global-route guides of a routed database, for the ECO stage.

# SAVED GUIDES
# The incremental global route rewrites the saved guides of nets that it does not route again.
# On R14's routed database a start and an end of the incremental route with nothing changed
# left 36,485 nets with other guides on the same boxes: 32,679 lost the connected-to-pin flag of
# a pin guide, and 3,806 lost a guide layer (a net within one routing cell kept two Metal1
# guides and no Metal2 one, and Metal1 carries no signal routing here).
# Every guide's layer, via layer, box and flags are therefore kept before the incremental route,
# and a net whose guides cover the same boxes afterwards gets its own guides back. A net that the
# router routed again covers other boxes and keeps its new guides.
proc guide_records {net} {
  set records {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend records [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return [lsort $records]
}
proc guide_boxes {records} {
  return [lsort -unique [lmap record $records {lrange $record 2 5}]]
}
proc guide_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set snapshot [$net getName] [guide_records $net]
  }
  return $snapshot
}
# DETOURS
# The incremental route counts the routed wires as obstacles, and a net that it routes again can
# leave its old corridor for a long way round: on R26, _026052_ (an a21oi resized to drive 2 and
# moved 7.6 um by legalization) went from 754 um to 2,394 um, out to the die's east edge and back
# for a 400 um descent (E40), and 26 of 503 measured nets of the plan grew by over 300 um (E42).
# Its old wire is gone, so its old corridor has room for it again. A net routed again whose new
# guides reach more than DETOUR_FACTOR times as far as its old ones plus DETOUR_MARGIN um gets its
# old guides back. A pin that now lies outside them (a moved or resized cell, a buffer that took
# over the net) is joined to the nearest old Metal2 guide by guides of its own: Metal1 and Metal2
# on the pin's routing cell, a Metal3 run along the pin's row and a Metal2 run along the old
# guide's column. A pin farther than DETOUR_BRIDGE cells from the old guides keeps the new route.
set ::detour_factor 1.25
set ::detour_margin 100
set ::detour_bridge 6
# Sum of the guide boxes' width and height, in database units.
proc guide_extent {records} {
  set total 0
  foreach record $records {
    lassign $record layer via x1 y1 x2 y2
    incr total [expr {($x2 - $x1) + ($y2 - $y1)}]
  }
  return $total
}
proc pin_centres {net} {
  set centres {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}
# The routing cell {x1 y1 x2 y2} that holds the point.
proc gcell_at {x y} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set box {}
  foreach value [list $x $y] lines [list [$grid getGridX] [$grid getGridY]] end [list [$die xMax] [$die yMax]] {
    set lines [lsort -integer $lines]
    set low [lindex $lines 0]
    set high $end
    foreach line $lines {
      if {$line <= $value} {
        set low $line
      } else {
        set high $line
        break
      }
    }
    lappend box $low $high
  }
  lassign $box x1 x2 y1 y2
  return [list $x1 $y1 $x2 $y2]
}
proc point_in_records {x y records} {
  foreach record $records {
    lassign $record layer via x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}
# Guide records that join the pin at (x, y) to the nearest old Metal2 guide, or "" if that guide is
# more than DETOUR_BRIDGE routing cells away.
proc bridge_records {records x y} {
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer Metal1]
  set m2 [$tech findLayer Metal2]
  set m3 [$tech findLayer Metal3]
  lassign [gcell_at $x $y] px1 py1 px2 py2
  set cx [expr {($px1 + $px2) / 2}]
  set cy [expr {($py1 + $py2) / 2}]
  set best ""
  foreach record $records {
    lassign $record layer via x1 y1 x2 y2
    if {$layer ne $m2} continue
    set distance [expr {max(0, $x1 - $cx, $cx - $x2) + max(0, $y1 - $cy, $cy - $y2)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x1 $y1 $x2 $y2]
    }
  }
  if {$best eq "" || [lindex $best 0] > $::detour_bridge * ($px2 - $px1)} {
    return ""
  }
  lassign $best distance bx1 by1 bx2 by2
  lassign [gcell_at [expr {min(max($cx, $bx1 + 1), $bx2 - 1)}] [expr {min(max($cy, $by1 + 1), $by2 - 1)}]] qx1 qy1 qx2 qy2
  set bridge [list [list $m1 $m2 $px1 $py1 $px2 $py2 0 1 0] [list $m2 $m3 $px1 $py1 $px2 $py2 0 0 0]]
  if {$qx1 != $px1} {
    lappend bridge [list $m3 $m3 [expr {min($px1, $qx1)}] $py1 [expr {max($px2, $qx2)}] $py2 0 0 0]
    lappend bridge [list $m2 $m3 $qx1 $py1 $qx2 $py2 0 0 0]
  }
  if {$qy1 != $py1} {
    lappend bridge [list $m2 $m2 $qx1 [expr {min($py1, $qy1)}] $qx2 [expr {max($py2, $qy2)}] 0 0 0]
  }
  return $bridge
}
# The old guides of a detoured net, with bridges to the pins they miss, or "" where the net keeps
# its new guides.
proc detour_records {net old new} {
  if {![llength $old]} {
    return ""
  }
  set records $old
  foreach centre [pin_centres $net] {
    lassign $centre x y
    if {[point_in_records $x $y $old]} continue
    set bridge [bridge_records $old $x $y]
    if {$bridge eq ""} {
      return ""
    }
    set records [concat $records $bridge]
  }
  set records [lsort -unique $records]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[guide_extent $new] <= $::detour_factor * [guide_extent $records] + $::detour_margin * $dbu} {
    return ""
  }
  return $records
}
proc set_guides {net records} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach record $records {
    lassign $record layer via x1 y1 x2 y2 congested term jumper
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
  if {[guide_records $net] ne [lsort $records]} {
    error "eco: the guides of net [$net getName] could not be set"
  }
}
# Nets whose guides cover the same boxes get their saved guides back; nets routed again keep their
# new guides unless they detour (above). Returns the names of the detoured nets given old guides.
proc restore_guides {snapshot} {
  set restored 0
  set kept 0
  set detours {}
  set bridged 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $snapshot $name]} continue
    set old [dict get $snapshot $name]
    set new [guide_records $net]
    if {$old eq $new} continue
    if {[guide_boxes $old] ne [guide_boxes $new]} {
      set records [detour_records $net $old $new]
      if {$records eq ""} {
        incr kept
        continue
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      puts [format "eco detour: %s guides %.0f um routed again, %.0f um old%s" $name \
        [expr {[guide_extent $new] / double($dbu)}] [expr {[guide_extent $records] / double($dbu)}] \
        [expr {[llength $records] > [llength $old] ? ", bridged to moved pins" : ""}]]
      if {[llength $records] > [llength $old]} {
        incr bridged
      }
      set_guides $net $records
      lappend detours $name
      continue
    }
    set_guides $net $old
    incr restored
  }
  puts "eco: $restored nets get their saved guides back; [llength $detours] nets routed again on a detour get their old guides back ($bridged with bridges to moved pins); $kept nets routed again keep their new guides"
  return $detours
}

# CONGESTION MARKS
# The incremental global route may end with overflow, which the detailed router resolves
# locally. Guides that the global router marks congested stop the detailed router at once
# (DRT-0352): on R14 the ECO's first detailed route ended with no violation, and the antenna
# round after it, whose diode repair reroutes nets in that global-route state, stopped so. The
# mark is taken off every guide before each detailed route, the boxes stay; the detailed
# router's own count decides whether the route is clean.
proc clear_guide_congestion {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set records {}
    set congested 0
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set congested 1
      }
      set box [$guide getBox]
      lappend records [list $guide [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {!$congested} continue
    foreach record $records {
      odb::dbGuide_destroy [lindex $record 0]
    }
    foreach record $records {
      lassign $record old layer via x1 y1 x2 y2 term jumper
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] 0]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    incr cleared
  }
  puts "eco: congestion mark taken off the guides of $cleared nets"
}
