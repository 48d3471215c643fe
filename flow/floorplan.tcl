set build $::env(BUILD)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
source flow/libs.tcl
read_verilog $build/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $::env(SRAM)} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($::env(CORE_ASPECT) * $height / $site_width) * $site_width}]
lassign $::env(CORE_MARGIN) margin_x margin_y

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_X_PITCH) -y_offset 0 -y_pitch $::env(TRACK_Y_PITCH)
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM COLUMNS
# From the north edge down, a column holds bank 4s+1 (R0, pins down), channel, bank 4s (MX,
# pins up), gap, bank 4s+3 (R0), channel and bank 4s+2 (R0, pins down). Each pin edge lies on a
# row boundary so that the rows start flush with the pins.
# Bank 4s+2 faces the open logic area south of the column, not the channel: with its pins up,
# the placer put part of its logic below it and the nets between the two sides ran around the
# bank's end (design review, case R3-5; run R1). Its channel now serves bank 4s+3 alone.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set sram [lindex $macros 0]
set sram_width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set channel $::env(CHANNEL_HEIGHT)

set edge(1) [expr {$core_bottom + floor(($core_top - $sram_height - $core_bottom) / $row_height + 1e-6) * $row_height}]
set edge(0) [expr {$edge(1) - $channel}]
set lowest [expr {$edge(0) - 2 * $sram_height - $::env(MACRO_GAP)}]
set edge(3) [expr {$core_bottom + floor(($lowest - $core_bottom) / $row_height + 1e-6) * $row_height}]
set edge(2) [expr {$edge(3) - $channel}]

set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {bank\D*(\d+)} $name -> bank] || $bank > 7 || [dict exists $placed $bank]} {
    error "cannot tell the bank of SRAM $name"
  }
  dict set placed $bank $inst
}
if {[dict size $placed] != 8} {
  error "expected 8 SRAM banks, found [dict size $placed]"
}
set mouth [expr {round($::env(CHANNEL_MOUTH) * $dbu)}]

if {$::env(SRAM_LAYOUT) eq "columns"} {
  set east_x [expr {$core_left + floor(($core_right - $sram_width - $core_left) / $site_width) * $site_width}]
  dict for {bank inst} $placed {
    set x [expr {$bank < 4 ? $core_left : $east_x}]
    if {$bank % 4 == 2} {
      set orientation R0
      set y [expr {$core_bottom + floor(($edge(2) - $sram_height - $core_bottom) / $row_height + 1e-6) * $row_height}]
    } elseif {$bank % 2} {
      set orientation R0
      set y $edge([expr {$bank % 4}])
    } else {
      set orientation MX
      set y [expr {$edge([expr {$bank % 4}]) - $sram_height}]
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  # KEEP-OUTS
  # Rows under each bank and its halo are removed, which also clears the gap between back-to-back banks.
  cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

  # The placer packs the open end of each channel and global routing then overflows there.
  # A soft blockage keeps the mouth for wires and repair buffers.
  foreach {lower upper} {0 1 2 3 4 5 6 7} {
    set below [[dict get $placed $lower] getBBox]
    set above [[dict get $placed $upper] getBBox]
    if {$lower < 4} {
      set left [expr {[$below xMax] - $mouth}]
      set right [$below xMax]
    } else {
      set left [$below xMin]
      set right [expr {[$below xMin] + $mouth}]
    }
    set blockage [odb::dbBlockage_create $block $left [$below yMax] $right [$above yMin]]
    $blockage setSoft
  }
} elseif {$::env(SRAM_LAYOUT) eq "row"} {
  # SRAM ROW (trial)
  # The banks stand upright (R90 and R270) in one row against the north edge, in pairs whose
  # pin edges face each other across a channel that opens to the south. Nets between a bank and
  # the logic south of it then run along its channel, not round a column. With SRAM_PAIR_GAP
  # "spread" the pairs stand at both core edges and evenly between them (run R4); with a number
  # they stand that far apart, back to back, centred on the north edge.
  set pair_width [expr {2 * $sram_height + $channel}]
  if {$::env(SRAM_PAIR_GAP) eq "spread"} {
    set gap [expr {($core_right - $core_left - 4 * $pair_width) / 3.0}]
    set start $core_left
  } else {
    set gap $::env(SRAM_PAIR_GAP)
    set start [expr {($core_left + $core_right - 4 * $pair_width - 3 * $gap) / 2.0}]
  }
  set y [expr {$core_bottom + floor(($core_top - $sram_width - $core_bottom) / $row_height + 1e-6) * $row_height}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_left + floor(($start - $core_left + $pair * ($pair_width + $gap)) / $site_width) * $site_width}]
    if {$pair == 3 && $::env(SRAM_PAIR_GAP) eq "spread"} {
      set x [expr {$core_left + floor(($core_right - $pair_width - $core_left) / $site_width) * $site_width}]
    }
    set left [dict get $placed [expr {2 * $pair}]]
    set right [dict get $placed [expr {2 * $pair + 1}]]
    $left setOrient R90
    $left setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set right_x [expr {$x + $sram_height + floor($channel / $site_width) * $site_width}]
    $right setOrient R270
    $right setLocation [expr {round($right_x * $dbu)}] [expr {round($y * $dbu)}]
    $left setPlacementStatus FIRM
    $right setPlacementStatus FIRM
  }
  cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [[dict get $placed [expr {2 * $pair}]] getBBox]
    set right [[dict get $placed [expr {2 * $pair + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [expr {[$left yMin] + $mouth}]]
    $blockage setSoft
  }
} else {
  error "SRAM_LAYOUT must be columns or row, not $::env(SRAM_LAYOUT)"
}

# REPORT
file mkdir $build/reports
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "core         %.2f x %.2f um" $width $height]
puts $report [format "die          %.2f x %.2f um" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
puts $report [format "cell area    %.0f um2" $cell_area]
puts $report [format "macro area   %.0f um2" $macro_area]
puts $report [format "utilization  %.2f %%" $utilization]
dict for {bank inst} [lsort -stride 2 -integer -index 0 $placed] {
  set box [$inst getBBox]
  puts $report [format "bank %d  %-40s %s  %.2f %.2f" $bank [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/1_1_floorplan.odb
write_def $build/1_1_floorplan.def
