foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SLACK_SPEF)

# The project's constraints take the layout's clock arrivals once this is set.
set ::clock_tree_built 1
foreach sdc $::env(SLACK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
sta::find_requireds

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# Worst slack per port, check and clock, in ps. The clock of an input is the one in its
# arrival tag, and that of an output the one its check is made against. Clock ports and ports
# held by case analysis are left out.
set worst [dict create]
proc record {port direction check clock slack} {
  global worst
  set key [list $port $direction $check $clock]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}

# INPUTS
foreach port [all_inputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error port $port]
  if {$name in $clock_sources || [sta::pin_case_logic_value $pin] in {0 1}} continue
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+)} [$path tag] -> clock]} {
          error "handoff_port_slack: cannot read the tag [$path tag] at $name"
        }
        set slack [$path slack]
        if {abs($slack) > 1.0} continue
        record $name input [expr {$side eq "max" ? "setup" : "hold"}] $clock [expr {$slack * 1e12}]
      }
      $paths finish
    }
  }
}

# OUTPUTS
foreach end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [$end target_clk]
  set clock [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
  set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
  record [get_full_name [$end pin]] output $check $clock [expr {[$end slack] * 1e12}]
}

set stream [open $::env(SLACK_OUT) w]
puts $stream "port\tdirection\tcheck\tclock\tslack_ps"
foreach key [lsort [dict keys $worst]] {
  puts $stream "[join $key \t]\t[format %.2f [dict get $worst $key]]"
}
close $stream
puts "handoff_port_slack: [dict size $worst] port slacks written to $::env(SLACK_OUT)"
