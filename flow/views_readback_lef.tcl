set design $::env(DESIGN)

read_lef $::env(TECH_LEF)
read_lef $::env(READBACK_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "views_readback_lef: [file tail $::env(READBACK_LEF)] defines no macro $design"
}

set pins 0
set supplies 0
foreach term [$master getMTerms] {
  incr pins
  if {[$term getSigType] in {POWER GROUND}} {
    incr supplies
  }
}
set layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $layers} {
    lappend layers $layer
  }
}
if {$pins == 0 || $supplies == 0 || [llength $layers] == 0} {
  error "views_readback_lef: $design has $pins pins, $supplies supply pins, obstructions on [llength $layers] layers"
}

set stream [open $::env(READBACK_OUT) w]
puts $stream [format "lef: %s read by OpenROAD read_lef after the kit's technology LEF: macro %s, class %s, %.3f x %.3f um" \
  [file tail $::env(READBACK_LEF)] $design [$master getType] [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
puts $stream "lef: $pins pins ($supplies supply), obstructions on [join $layers {, }]"
close $stream
