# DRIVER BUFFERS ON THE ROUTED DATABASE
# On extracted parasitics, setup repair can resize but cannot buffer: its rebuffering builds the
# buffered net from a placement or global-route estimate, and with the parasitics read from SPEF
# there is none, so every attempt ends in RSZ-0075 (makeBufferedNet failed). On R14 it left the
# worst SRAM address paths at -1.416 ns: logic gates of drive 1 (a221oi_1, nand4_1, nand3_1)
# driving 67 to 167 fF of routed wire up the bank's channel, at 0.8 to 2.9 ns a stage.
# This procedure walks the worst path of every endpoint whose slack at the slow corner lies below
# $slack_max, the setup margin that the stage's repair works to: a path that meets timing by less
# than that margin is changed by the round's reroute and can miss once extracted again (R28: the
# path through _092314_, a nand3_1 driving 149 fF over 520 um, met by 0.042 ns in the second
# round's input and was not buffered; it missed by 0.151 ns at sign-off, record R28).
# Where a logic cell that is not a buffer, an inverter, a delay cell or a clock cell takes more
# than $min_delay ns for its own delay and the wire after it, one buffer is put next to that
# cell and takes over all of its net's loads, so that the weak cell drives a short wire and the
# buffer the long one: sg13g2_buf_8 where the stage takes more than twice $min_delay, else
# sg13g2_buf_4. A cell is buffered once; at most $limit buffers. Legalization follows in the
# caller. The buffer stands at the weak cell's output pin; eco_insert_driver_buffer
# (flow/eco_electrical.tcl) lists it, so that the caller can put the net's extracted wire behind
# it. The short new net has no extracted figure, and the extraction at the end of the stage
# measures the result.
proc db_inst_of {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc buffer_weak_drivers {min_delay limit slack_max} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $slack_max -group_path_count 100000 -endpoint_path_count 1]
  puts "driver buffers: [llength $paths] endpoints below $slack_max ns of setup slack at the slow corner"
  set chosen [dict create]
  foreach path $paths {
    set points [get_property $path points]
    set count [llength $points]
    for {set i 1} {$i < $count - 1} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst_name [get_full_name [$pin instance]]
      if {$inst_name eq "" || [dict exists $chosen $inst_name]} continue
      set inst [db_inst_of $inst_name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|antenna|tie)} $master]} continue
      set before [get_property [lindex $points [expr {$i - 1}]] arrival]
      set after [get_property [lindex $points [expr {$i + 1}]] arrival]
      set stage [expr {$after - $before}]
      if {$stage <= $min_delay} continue
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      dict set chosen $inst_name [list [$net getName] $stage [$inst getLocation]]
    }
  }
  set added 0
  foreach inst_name [lsort [dict keys $chosen]] {
    if {$added >= $limit} break
    lassign [dict get $chosen $inst_name] net_name stage location
    set cell [expr {$stage > 2 * $min_delay ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set dbnet [$block findNet $net_name]
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] ok x y
    if {!$ok} {
      lassign $location x y
    }
    eco_insert_driver_buffer $dbnet $driver $cell \
      [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] eco_driver_buffer eco_driver_net
    incr added
  }
  puts "driver buffers: [dict size $chosen] weak drivers over $min_delay ns a stage, $added buffered (at most $limit)"
  return $added
}
