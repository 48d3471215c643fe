set build $::env(BUILD)

read_db $build/1_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Ports of each named bus, LSB first, or the scalar port of that name.
proc bits {block buses} {
  set names {}
  foreach bus $buses {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[lindex [split [$bterm getName] "\["] 0] eq $bus} {
        lappend found [$bterm getName]
      }
    }
    if {$found eq ""} {
      error "no port matches $bus"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread pins evenly over a fraction of an edge and snap each to its routing track.
proc spread {names layer edge start length span pitch size} {
  lassign $span first last
  set count [llength $names]
  set index 0
  foreach name $names {
    set offset [expr {$start + $length * ($first + ($last - $first) * ($index + 0.5) / $count)}]
    set offset [expr {round($offset / $pitch) * $pitch}]
    set depth [expr {[tcl::mathfunc::max {*}$size] / 2}]
    set location [expr {$edge eq "south" ? [list $offset $depth] : [list $depth $offset]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# SOUTH EDGE
set samples [bits $block {smp_data smp_valid}]
set clocks [bits $block {clk_smp rst_smp_n clk_core rst_core_n}]
set beams [bits $block {beam_valid beam_index beam_miss beam_a beam_b}]
set south_size {0.2 0.8}
spread $samples $::env(PIN_LAYER_SOUTH) south $core_left $core_width $::env(SOUTH_SAMPLE_SPAN) $::env(TRACK_X_PITCH) $south_size
spread $clocks $::env(PIN_LAYER_SOUTH) south $core_left $core_width $::env(SOUTH_CLOCK_SPAN) $::env(TRACK_X_PITCH) $south_size
spread $beams $::env(PIN_LAYER_SOUTH) south $core_left $core_width $::env(SOUTH_BEAM_SPAN) $::env(TRACK_X_PITCH) $south_size

# WEST EDGE
# APB and scan pins stay below the west SRAM column, which blocks Metal1 to Metal4.
set lowest_macro [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
  }
}
set west_bottom [expr {$core_bottom + $::env(WEST_SPAN_MARGIN)}]
set west_top [expr {double($lowest_macro) / $dbu - $::env(MACRO_HALO) - $::env(WEST_SPAN_MARGIN)}]
set west [bits $block {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr scan_en test_mode scan_in scan_out}]
spread $west $::env(PIN_LAYER_WEST) west $west_bottom [expr {$west_top - $west_bottom}] {0 1} $::env(TRACK_Y_PITCH) {0.8 0.2}

# Every port must be on one of the two lists.
set placed [concat $samples $clocks $beams $west]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the south or west edge"
  }
}

write_db $build/1_2_pins.odb
