# SLEW AND CAPACITANCE ON THE ROUTED DATABASE, BY DRIVER
# repair_design on extracted parasitics splits a routed net with buffers placed along its
# estimated tree and judges the pieces without wire (EST-0027): on R20's ECO, 105 of its 109
# `wire` buffer nets carried over 0.1 pF, one buf_1 1,043 um from its only load, and the slew
# misses rose from 184 to 298 pins (record R20, section The ECO stage on R20). This procedure
# leaves every routed wire where it is and changes only what drives it, so that each net keeps
# its extracted figure:
# - a driver that has a stronger cell of the same function (the kit's name with a larger drive
#   number, not in DONT_USE_CELLS) is resized to it: a buffer or an inverter to drive 8 where
#   its net carries more than BUF8_LOAD pF and to drive 4 otherwise, any other cell to its
#   strongest drive;
# - a driver that has none (nand3_1, o21ai_1, a221oi_1 and the other single-drive cells), or is
#   already at its strongest, gets one sg13g2_buf_8 at its output pin that takes over all of
#   the net's loads. The new net between them is a few microns long and carries no extracted
#   figure; the long net keeps the driver's old name and its extracted wire.
# Clock and other non-signal nets and nets on a port are left alone: clock pins are the tree's,
# and a port net's wire reaches the edge. An SRAM output gets its buffer at the pin; legalization
# puts it in the nearest free row outside the macro's halo.
# A second call after eco_redrive_parasitics may resize an ECO buffer (up to drive 8 on a load
# over BUF8_LOAD, drive 16 is not used) but never buffers a net twice.
# The misses are read from report_check_types at the given corner. Returns the number of
# drivers changed; legalization follows in the caller.
set ::eco_buf8_load 0.15

# BUFFERS AT A DRIVER'S OUTPUT, AND THEIR PARASITICS
# insert_buffer -net leaves the routed net's name and loads behind the new buffer, but OpenSTA
# keeps the net's extracted parasitics on the driver's side: on R21's routed database (probe E26)
# the nand3_1 _093060_ still saw 0.199 pF through the new short net, and the long net, now driven
# by the buffer, had 0.003 pF of pins and no wire. Each such buffer is therefore listed, and
# eco_redrive_parasitics writes each corner's SPEF again with every buffer listed so far as its
# net's driver (scripts/spef_redrive.py) and reads it back, so that later steps judge the
# buffered nets on their wire.
set ::eco_redrive_rows {}
proc eco_insert_driver_buffer {dbnet driver cell location buffer_name net_name} {
  set name [$dbnet getName]
  set old_inst [[$driver getInst] getName]
  set old_pin [[$driver getMTerm] getName]
  insert_buffer -buffer_cell $cell -net $name -location $location -buffer_name $buffer_name -net_name $net_name
  set net [[ord::get_db_block] findNet $name]
  set new ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set new $iterm
    }
  }
  if {$new eq "" || [[[$new getInst] getMaster] getName] ne $cell} {
    error "eco: after insert_buffer on net $name its driver is not the new $cell"
  }
  lappend ::eco_redrive_rows [list $name $old_inst $old_pin [[$new getInst] getName] [[$new getMTerm] getName] $cell]
}

proc eco_redrive_parasitics {tag} {
  set count [llength $::eco_redrive_rows]
  if {!$count} {
    puts "eco redrive $tag: no buffered net"
    return 0
  }
  set table [file join $::build eco_redrive_$tag.tsv]
  set stream [open $table w]
  foreach row $::eco_redrive_rows {
    puts $stream [join $row "\t"]
  }
  close $stream
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  foreach {corner factor} $::rc_corner_factors {
    set out [file join $::build eco_redrive_${tag}_$corner.spef]
    puts [exec $python scripts/spef_redrive.py --spef [file join $::build eco_$corner.spef] --table $table --out $out]
    read_spef -corner $corner $out
  }
  puts "eco redrive $tag: parasitics read again, $count buffered nets with their wire behind the buffer"
  return $count
}

# MARGIN
# The stage judges slew and capacitance on the flow's extraction and sign-off on its own, and
# the stage's later steps (setup resizing of the loads, rerouting) add to nets that it has
# passed. On R23 four drivers whose nets the stage had not rerouted (0.120 to 0.163 pF), under
# the slew limit of 2.507 ns before the stage, came to 2.53 to 2.60 ns at sign-off; and the SRAM
# output u_memory.g_bank[0].u_bank.u_ram.u_macro/A_DOUT[12], with the same 62.0 fF of wire here
# before and after the stage, read 65.15 fF at sign-off against 64. So the repair works to limits
# ECO_ELECTRICAL_MARGIN percent under the libraries':
# - slew: a design limit under the standard cells' default_max_transition of the slow library
#   (OpenSTA takes the lower of it and a pin's own limit; E33: 77 pins over on R21's routed
#   database at 2.507 ns, 166 at 2.257);
# - capacitance at the SRAM outputs, whose limit (max_capacitance of the bus in the SRAM's slow
#   Liberty) OpenSTA does not lower for a set_max_capacitance on the pin (E33: 8 pins over
#   either way), so those pins are read here from their nets;
# - capacitance at standard-cell outputs, read alike from their nets against each output pin's
#   max_capacitance in the slow library (0.3 pF for every drive-1 cell): R26 had two register
#   outputs at 309.5 and 301.3 fF at sign-off;
# - slew at SRAM inputs, whose own max_transition in the SRAM's Liberty (0.5952 ns at the slow
#   corner and 0.38 ns at the fast one on the data, address, mask, enable and clock pins, 1 ns on
#   A_DLY and A_BIST_EN) lies under the design limit above. OpenSTA takes the lower of a pin's
#   and the design's limit, so report_check_types judges these pins at the library's own figure
#   with no margin; they are read here from their slew at the corner against each pin's own
#   limit lowered by the margin (eco_sram_input_pins).
proc eco_liberty_number {file pattern} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    error "eco electrical: '$pattern' not found in $file"
  }
  return $value
}
set ::eco_sram_output_limit ""
set ::eco_output_cap_limits {}
set ::eco_sram_input_limits [dict create]
# Each SRAM input's max_transition in one corner's SRAM Liberty: pin or bus name -> ns. A limit
# belongs to the last pin or bus group opened before it, so a bus's limit, written after its
# member pins, goes to the bus name.
proc eco_sram_input_limits {file} {
  set stream [open $file]
  set limits [dict create]
  set name ""
  set input 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)} $line -> kind base]} {
      if {$base ne $name} {
        set name $base
        set input 0
      }
    } elseif {[regexp {^\s*direction\s*:\s*([a-z]+)} $line -> direction]} {
      set input [expr {$direction eq "input"}]
    } elseif {$name ne "" && $input && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
      dict set limits $name $value
    }
  }
  close $stream
  foreach base {A_DIN A_ADDR A_BM A_WEN A_REN A_MEN} {
    if {![dict exists $limits $base]} {
      error "eco electrical: no max_transition for SRAM input $base in $file"
    }
  }
  return $limits
}
# Each standard cell's output pins with a max_capacitance in the slow library: cell/pin -> pF.
proc eco_output_cap_limits {file} {
  set stream [open $file]
  set limits [dict create]
  set cell ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $stream
  if {[dict size $limits] < 50} {
    error "eco electrical: only [dict size $limits] output capacitance limits read from $file"
  }
  return $limits
}
# Standard-cell outputs whose net (pins and wire, extracted) is over the lowered capacitance limit.
# On R26 two sdfrbpq_1 outputs that the stage had passed at 0.29 pF read 309.5 and 301.3 fF at
# sign-off against 300, and the stage kept no margin on them.
proc eco_cell_output_pins {corner} {
  set pins {}
  set scene [sta::find_scene $corner]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::eco_output_cap_limits $key]} continue
      set stanet [get_nets -quiet [$net getName]]
      if {$stanet eq ""} {
        error "eco electrical: net [$net getName] is not in the timing graph"
      }
      if {[$stanet capacitance $scene max] * 1e12 > $::eco_cap_factor * [dict get $::eco_output_cap_limits $key]} {
        lappend pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
proc eco_electrical_margin {percent} {
  set factor [expr {1.0 - $percent / 100.0}]
  set cell_lib [lindex $::env(SLOW_LIBS) 0]
  set slew [eco_liberty_number $cell_lib {default_max_transition\s*:\s*([0-9.]+)}]
  set_max_transition [expr {$slew * $factor}] [current_design]
  set sram_lib [lsearch -inline $::env(SLOW_LIBS) "*/$::env(SRAM)_*"]
  set cap [eco_liberty_number $sram_lib {bus\(A_DOUT\)[^\}]*max_capacitance\s*:\s*([0-9.]+)}]
  set ::eco_sram_output_limit [expr {$cap * $factor}]
  set ::eco_cap_factor $factor
  set ::eco_output_cap_limits [eco_output_cap_limits $cell_lib]
  puts [format "eco electrical: margin %s %%: slew limit %.4f ns (library %.4f), SRAM output capacitance %.4f pF (library %.4f)" \
    $percent [expr {$slew * $factor}] $slew $::eco_sram_output_limit $cap]
  foreach {corner libs} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] {
    set file [lsearch -inline $libs "*/$::env(SRAM)_*"]
    if {$file eq ""} {
      error "eco electrical: no $::env(SRAM) Liberty among the $corner libraries"
    }
    dict set ::eco_sram_input_limits $corner [eco_sram_input_limits $file]
    set text {}
    dict for {base value} [dict get $::eco_sram_input_limits $corner] {
      lappend text "$base [format %.4f [expr {$value * $factor}]]"
    }
    puts "eco electrical: SRAM input slew limits at the $corner corner with the margin, ns: [join $text {, }]"
  }
}
# SRAM input pins on signal nets whose slew at the corner (the larger of rise and fall, on the
# parasitics read) is over the pin's own max_transition lowered by the margin.
proc eco_sram_input_pins {corner} {
  if {![dict exists $::eco_sram_input_limits $corner]} {
    return {}
  }
  set limits [dict get $::eco_sram_input_limits $corner]
  set scene [sta::find_scene $corner]
  set pins {}
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $::env(SRAM)"] -filter "direction == input"] {
    set name [get_full_name $pin]
    set dbnet [[sta::sta_to_db_pin $pin] getNet]
    if {$dbnet eq "NULL" || $dbnet eq "" || [$dbnet getSigType] ne "SIGNAL"} continue
    if {![regexp {/([A-Za-z0-9_]+)(\[[0-9]+\])?$} $name -> base]} {
      error "eco electrical: SRAM pin name $name not read"
    }
    if {![dict exists $limits $base]} {
      error "eco electrical: SRAM input $name has no max_transition in the $corner Liberty"
    }
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach rf {rise fall} {
      set value [string trim [$vertex slew_scenes_string $rf [list $scene] max 0 5]]
      if {![string is double -strict $value]} {
        error "eco electrical: slew '$value' at $name ($corner) not read"
      }
      set worst [expr {max($worst, $value)}]
    }
    if {$worst > $::eco_cap_factor * [dict get $limits $base]} {
      lappend pins $name
      puts [format "eco electrical: %s slew %.4f ns at the %s corner, limit %.4f with the margin" \
        $name $worst $corner [expr {$::eco_cap_factor * [dict get $limits $base]}]]
    }
  }
  return $pins
}
# SRAM output pins whose net (pins and wire, extracted) is over the lowered limit.
proc eco_sram_output_pins {corner} {
  if {$::eco_sram_output_limit eq ""} {
    return {}
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $::env(SRAM)"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    # The net's pin and wire capacitance in farads; the limit is in the Liberty's pF.
    if {[$net capacitance [sta::find_scene $corner] max] * 1e12 > $::eco_sram_output_limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc eco_violating_pins {corner} {
  set file [file join $::reports eco_electrical_$corner.rpt]
  utl::redirectFileBegin $file
  report_check_types -max_slew -max_capacitance -violators -corner $corner
  utl::redirectFileEnd
  set stream [open $file]
  set pins {}
  set unread 0
  foreach line [split [read $stream] "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {[llength $line] != 5} {
      incr unread
      continue
    }
    lappend pins [lindex $line 0]
  }
  close $stream
  if {$unread} {
    error "eco electrical: $unread violation lines in $file not read"
  }
  set sram [eco_sram_output_pins $corner]
  puts "eco electrical: [llength $sram] SRAM outputs over the lowered capacitance limit"
  set sram_inputs [eco_sram_input_pins $corner]
  puts "eco electrical: [llength $sram_inputs] SRAM inputs over their lowered slew limit at the $corner corner"
  set sram [concat $sram $sram_inputs]
  set cells {}
  if {[llength $::eco_output_cap_limits]} {
    set cells [eco_cell_output_pins $corner]
    puts "eco electrical: [llength $cells] cell outputs over the lowered capacitance limit"
  }
  return [lsort -unique [concat $pins $sram $cells]]
}

proc eco_stronger_master {master load} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set db [ord::get_db]
  set best ""
  set best_drive $drive
  set buffer [regexp {^sg13g2_(buf|inv)$} $base]
  set target [expr {$load > $::eco_buf8_load ? 8 : 4}]
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${base}_(\[0-9\]+)\$" $name -> other]} continue
      if {$name in $::env(DONT_USE_CELLS) || $other <= $drive} continue
      if {$buffer && $other > $target} continue
      if {$other > $best_drive} {
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}

proc repair_electrical_by_driver {corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [eco_violating_pins $corner]
  puts "eco electrical: [llength $pins] pins over a slew or capacitance limit at the $corner corner"
  set drivers [dict create]
  set skipped [dict create]
  foreach name $pins {
    # An exact lookup: get_pins would read the brackets of a bus or array name as a pattern.
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      dict incr skipped "not a cell pin (a port)"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      dict incr skipped "no net"
      continue
    }
    # The database escapes the brackets in a name that the STA prints without.
    set dbnet [$block findNet [get_full_name $net]]
    if {$dbnet eq "NULL"} {
      set dbnet [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
    }
    if {$dbnet eq "NULL"} {
      error "eco electrical: net [get_full_name $net] is not in the database"
    }
    if {[$dbnet getSigType] ne "SIGNAL"} {
      dict incr skipped "[$dbnet getSigType] net"
      continue
    }
    if {[llength [$dbnet getBTerms]] > 0} {
      dict incr skipped "net on a port"
      continue
    }
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      dict incr skipped "no driver"
      continue
    }

    # Keyed by the driver's pin: an SRAM drives many violating nets from one instance.
    dict set drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [list $dbnet $driver]
  }
  set resized 0
  set buffered 0
  foreach driver_name [lsort [dict keys $drivers]] {
    lassign [dict get $drivers $driver_name] dbnet driver
    set inst [$driver getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match eco_* $inst_name] && ![regexp {^sg13g2_buf_[0-9]+$} $master]} {
      dict incr skipped "an ECO buffer already"
      continue
    }
    if {[regexp {^sg13g2_(dlygate|slgcp|lgcp|antenna|tie)} $master]} {
      dict incr skipped "driven by $master"
      continue
    }
    # Pin and wire capacitance of the net, extracted, in pF.
    set load [expr {[[get_nets [$dbnet getName]] capacitance [sta::find_scene $corner] max] * 1e12}]
    set stronger [eco_stronger_master $master $load]
    if {$stronger ne ""} {
      replace_cell $inst_name $stronger
      incr resized
      continue
    }
    # A net that an ECO buffer drives already is not buffered twice.
    if {[string match eco_* $inst_name]} {
      dict incr skipped "an ECO buffer at its strongest"
      continue
    }
    lassign [$driver getAvgXY] ok x y
    if {!$ok} {
      set location [$inst getLocation]
      lassign $location x y
    }
    eco_insert_driver_buffer $dbnet $driver sg13g2_buf_8 \
      [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] eco_slew_buffer eco_slew_net
    incr buffered
  }
  puts "eco electrical: [dict size $drivers] drivers; $resized resized, $buffered buffered"
  dict for {reason count} $skipped {
    puts "eco electrical: left alone, $reason: $count"
  }
  return [expr {$resized + $buffered}]
}

# TIE CELLS AT SRAM PINS
# Repair by driver works at the slow corner and leaves nets that tie cells drive alone, while
# the SRAM's input limits are tighter at the other corners. On R26 bank 5's A_BM[32], tied high
# by a cell of its own placed away from the pin, had 0.881 ns of slew at the fast corner against
# 0.38 ns at sign-off. A tie cell whose only load is an SRAM input over its limit at the given
# corner moves next to that pin, on the side of the macro that the pin faces; legalization then
# finds it a site and its net is routed again. Returns the names of the moved cells.
proc eco_move_sram_ties {corner} {
  set block [ord::get_db_block]
  set halo [expr {round(($::env(MACRO_HALO) + 1.0) * [$block getDbUnitsPerMicron])}]
  set moved {}
  foreach name [eco_violating_pins $corner] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set macro [$iterm getInst]
    if {[[$macro getMaster] getName] ne $::env(SRAM) || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} continue
    set tie [$driver getInst]
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$tie getMaster] getName]]} continue
    set pbox [$iterm getBBox]
    set mbox [$macro getBBox]
    set x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set y [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    # The macro edge nearest the pin, and a place just outside it past the halo.
    set edges [list \
      [list [expr {$x - [$mbox xMin]}] [expr {[$mbox xMin] - $halo - [[$tie getMaster] getWidth]}] $y] \
      [list [expr {[$mbox xMax] - $x}] [expr {[$mbox xMax] + $halo}] $y] \
      [list [expr {$y - [$mbox yMin]}] $x [expr {[$mbox yMin] - $halo - [[$tie getMaster] getHeight]}]] \
      [list [expr {[$mbox yMax] - $y}] $x [expr {[$mbox yMax] + $halo}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance tx ty
    $tie setLocation $tx $ty
    $tie setPlacementStatus PLACED
    lappend moved [$tie getName]
    puts "eco ties: [$tie getName] moved to [format {(%.2f, %.2f)} [expr {$tx / double([$block getDbUnitsPerMicron])}] [expr {$ty / double([$block getDbUnitsPerMicron])}]] for $name"
  }
  puts "eco ties: [llength $moved] tie cells moved to their SRAM pins"
  return $moved
}
