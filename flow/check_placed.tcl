set database $::env(CHECK_DB)

source flow/libs.tcl
read_db $database
source $::env(RC_TCL)
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# UNCONSTRAINED ENDPOINTS
# Scan inputs that nothing drives wait for the chains. Endpoints bounded only by set_max_delay
# count as constrained, since the timer lists them as unclocked.
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend failures "unconstrained endpoint $name"
      continue
    }
    if {[regexp {/(SCD|SCE)$} $name] && [get_nets -quiet -of_objects $pin] in {{} NULL}} continue
    if {[find_timing_paths -to $pin -path_delay max] eq ""} {
      lappend failures "unconstrained endpoint $name"
    }
  }
}

# UNTIMED PORTS AND REGISTERS
foreach finding [sta::check_timing_cmd 1 0 0 0 0 0 0] {
  foreach name [lrange $finding 1 end] {
    set port [get_ports $name]
    set loads [[[$block findBTerm $name] getNet] getITerms]
    if {$loads ne "" && [find_timing_paths -from $port -path_delay max] eq ""} {
      lappend failures "input $name has neither an input delay nor a bound"
    }
  }
}
foreach finding [sta::check_timing_cmd 0 1 0 0 0 0 0] {
  foreach name [lrange $finding 1 end] {
    if {[find_timing_paths -to [get_ports $name] -path_delay max] eq ""} {
      lappend failures "output $name has neither an output delay nor a bound"
    }
  }
}
foreach finding [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  foreach name [lrange $finding 1 end] {
    lappend failures "register clock pin $name has no clock"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend failures "found [llength $macros] macros, expected 8"
}

# LEGAL PLACEMENT
if {$::env(CHECK_LEGAL) && [catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
# Before legalization cells sit off their rows, so only the grid and the SRAM pins are traced.
set trace [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$trace} message]} {
    lappend failures "$net grid: $message"
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "[llength $failures] problems in $database"
  exit 1
}
puts "PASS: $database has every endpoint constrained, legal macros and connected supplies"
