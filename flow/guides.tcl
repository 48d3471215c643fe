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
proc restore_guides {snapshot} {
  set restored 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $snapshot $name]} continue
    set old [dict get $snapshot $name]
    set new [guide_records $net]
    if {$old eq $new} continue
    if {[guide_boxes $old] ne [guide_boxes $new]} {
      incr kept
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach record $old {
      lassign $record layer via x1 y1 x2 y2 congested term jumper
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    if {[guide_records $net] ne $old} {
      error "eco: the guides of net $name could not be restored"
    }
    incr restored
  }
  puts "eco: $restored nets get their saved guides back; $kept nets routed again keep their new guides"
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
