set build $::env(BUILD)
set mode $::env(HANDOFF_MODE)
set sources $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow fast}} {
  error "handoff_sdc: HANDOFF_CORNER is '$corner', not slow or fast"
}

# One SDC for each mode and corner, each written in OpenSTA (sta) on the view netlist and that
# corner's view SPEF alone, as the views' SDC check and an integrator's timer read them. The
# reference pins are those that sign-off's at_mean_arrival picks there. Several registers lie
# within a tenth of a picosecond of the mean arrival midway between early and late, while their
# late arrivals differ by up to 10 ps, so the pick depends on the session and the corner. On R21
# one SDC for both corners, written in OpenROAD on the final database with both corners loaded,
# gave output slacks 10.1 ps from the project SDC's at the slow corner, against the 5 ps that the
# views' SDC check allows; with the slow corner alone 6.2 ps; written in OpenSTA on the slow
# corner's views, 0.0 ps at the slow corner and 7.9 ps at the fast one.
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $lib
}
read_verilog $build/views/$::env(DESIGN).v
link_design $::env(DESIGN)
read_spef $build/views/$::env(DESIGN)_$corner.spef
set ::clock_tree_built 1

# COMMANDS CARRIED
# Anything else in the project's constraints stops the generator, so that nothing is dropped
# unseen. Queries are the only commands allowed inside brackets.
set carried {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis
  set_load set_driving_cell set_input_transition set_timing_derate set_input_delay set_output_delay
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing group_path
  set_max_fanout set_max_transition set_max_capacitance set_ideal_network
}
set queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}
set signoff_sdc_pattern {*/signoff/sdc.tcl}

# The text that stands for each variable, and the lines written so far.
set words [dict create]
set lines {}
set pending {}
set references {}

proc fail {where message} {
  error "handoff_sdc: $where: $message"
}

proc sdc_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

# Variables become the text they were set from: a query stays a query, and a mean-arrival
# edge becomes its clock and reference pin.
proc substitute {where text} {
  global words queries
  set result ""
  while {[regexp -indices {(\{\*\})?\$(\{[^\}]+\}|(?:::)?[A-Za-z_][A-Za-z0-9_]*)} $text match]} {
    lassign $match first last
    set token [string range $text $first $last]
    regsub {^(\{\*\})?\$} $token {} name
    set name [string trim $name "{}"]
    regsub {^::} $name {} name
    if {![dict exists $words $name]} {
      fail $where "\$$name has no value the generator can write"
    }
    append result [string range $text 0 [expr {$first - 1}]] [dict get $words $name]
    set text [string range $text [expr {$last + 1}] end]
  }
  append result $text
  foreach {-> command} [regexp -all -inline {(?:^|[^\\])\[\s*([A-Za-z_][A-Za-z0-9_:]*)} $result] {
    if {$command ni $queries} {
      fail $where "\[$command\] is not a query"
    }
  }
  return $result
}

proc emit {text} {
  global lines pending
  if {[llength $pending]} {
    lappend lines {*}$pending
    set pending {}
  }
  lappend lines $text
}

proc blank {} {
  global lines
  if {[llength $lines] && [lindex $lines end] ne ""} {
    lappend lines ""
  }
}

proc mean_arrival_words {where clock} {
  global references
  set edge [uplevel #0 [list at_mean_arrival $clock]]
  set index [lsearch -exact $edge -reference_pin]
  if {$index < 0} {
    fail $where "$clock has no propagated arrival, so its port delays would not be those of the layout"
  }
  set pin [lindex $edge [expr {$index + 1}]]
  set name [get_full_name $pin]
  set query "\[get_pins {[sdc_name $name]}\]"
  set found [uplevel #0 [list get_pins [sdc_name $name]]]
  if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
    fail $where "$query does not find exactly $name"
  }
  lassign [::clock_arrival::measure $clock] clock_name pins means
  dict set references $clock_name [list $name [dict get $means] [dict get $pins $pin]]
  return "-clock $clock_name -reference_pin $query"
}

proc carry {where text} {
  global words carried queries signoff_sdc_pattern pending
  set command [lindex [regexp -inline {^\S+} $text] 0]
  if {$command eq "set"} {
    if {![regexp {^set\s+(?:::)?([A-Za-z_][A-Za-z0-9_]*)\s+(.+)$} $text -> name value]} {
      fail $where "cannot read: $text"
    }
    uplevel #0 $text
    if {[regexp {^\[\s*at_mean_arrival\s+(\S+)\s*\]$} $value -> clock]} {
      dict set words $name [mean_arrival_words $where $clock]
    } elseif {[regexp {^\[\s*(\S+)} $value -> query]} {
      if {$query ni $queries} {
        fail $where "\[$query\] is not a query"
      }
      dict set words $name [substitute $where $value]
    } elseif {[string is double -strict $value] || [regexp {^[A-Za-z0-9_.]+$} $value]} {
      dict set words $name $value
    } else {
      fail $where "cannot read: $text"
    }
    return
  }
  if {$command eq "source"} {
    if {![string match $signoff_sdc_pattern [lindex $text 1]]} {
      fail $where "sources [lindex $text 1], which the view cannot carry"
    }
    uplevel #0 $text
    set pending {}
    return
  }
  if {$command eq "if"} {
    set parts [lrange $text 1 end]
    if {[llength $parts] ni {2 4} || ([llength $parts] == 4 && [lindex $parts 2] ne "else")} {
      fail $where "cannot read: $text"
    }
    if {[uplevel #0 [list expr [lindex $parts 0]]]} {
      carry_block $where [lindex $parts 1]
    } elseif {[llength $parts] == 4} {
      carry_block $where [lindex $parts 3]
    } else {
      set pending {}
    }
    return
  }
  if {$command ni $carried} {
    fail $where "$command is not a constraint the view can carry"
  }
  set line [substitute $where $text]
  uplevel #0 $text
  emit $line
}

# A comment right above a command goes with it, and one above a variable waits for the next
# command. A comment block that stands alone is kept as it is.
proc carry_block {where text} {
  global lines pending
  set command ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$command eq ""} {
      if {$line eq ""} {
        if {[llength $pending]} {
          lappend lines {*}$pending
          set pending {}
        }
        blank
        continue
      }
      if {[string index $line 0] eq "#"} {
        lappend pending $line
        continue
      }
      set start $number
    }
    append command $line "\n"
    if {![info complete $command]} continue
    regsub -all {\\\n\s*} $command { } command
    carry "$where:$start" [string trim $command]
    set command ""
  }
  if {$command ne ""} {
    fail $where "command not complete at the end"
  }
}

# The first file of the func mode is evaluated the way the flow reads it, so the reference pins
# are chosen before the case analysis of the second, as sign-off does. A warning stops the
# generator, as in the flow. It is usually a name that matches nothing, whose constraint the
# timer then drops.
foreach file $sources {
  set stream [open $file]
  set text [read $stream]
  close $stream
  lappend lines "# FROM [file tail $file]"
  sta::redirect_string_begin
  set status [catch {carry_block $file $text} message options]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    return -options $options $message
  }
  if {[regexp -line {^(\[WARNING [^\]]+\]|Warning( [0-9]+)?:).*$} $log warning]} {
    fail $file $warning
  }
  if {[llength $pending]} {
    lappend lines {*}$pending
    set pending {}
  }
  blank
}

# HEADER
set header [list \
  "# Generated by flow/handoff_sdc.tcl from [join $sources { and }] (mode $mode, $corner corner). Edit those, not this file." \
  "# The project's port delays count from the mean clock arrival at the registers. Here each counts" \
  "# from the clock arrival at one register clock pin (-reference_pin), the one that sign-off's" \
  "# at_mean_arrival picks at the $corner corner on the view netlist and SPEF. Arrivals there, ns:" \
  "#" \
  [format "# %-10s %-9s %-9s %s" clock "mean" "pin" "reference pin"]]
dict for {clock reference} $references {
  lassign $reference name means pin_times
  if {[dict size $means] != 1 || [dict size $pin_times] != 1} {
    fail header "$clock: arrivals at [dict size $means] corners, one expected"
  }
  set row [list $clock [format %.4f [expr {[lindex [dict values $means] 0] * 1e9}]] \
    [format %.4f [expr {[lindex [dict values $pin_times] 0] * 1e9}]]]
  lappend header [format "# %-10s %-9s %-9s %s" {*}$row $name]
}
lappend header ""

set stream [open $output w]
puts $stream [join [concat $header $lines] "\n"]
close $stream
puts "handoff_sdc: wrote $output ([llength $lines] lines, [dict size $references] reference pins)"
