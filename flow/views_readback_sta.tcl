set design $::env(DESIGN)
set out [open $::env(READBACK_OUT) w]

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(READBACK_MODEL)
read_verilog $::env(READBACK_NETLIST)
link_design $design
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

set tag "sta [file rootname [file tail $::env(READBACK_SDC)]] [file rootname [file tail $::env(READBACK_SPEF)]]"

# MODEL
set model_cells [get_lib_cells -quiet */$design]
if {[llength $model_cells] != 1} {
  error "views_readback_sta: [file tail $::env(READBACK_MODEL)] defines [llength $model_cells] cells $design"
}
set model_pins {}
foreach pin [get_lib_pins -quiet [get_full_name [lindex $model_cells 0]]/*] {
  lappend model_pins [get_name $pin]
}
set netlist_ports {}
foreach port [get_ports *] {
  lappend netlist_ports [get_full_name $port]
}
set missing {}
foreach port $netlist_ports {
  if {$port ni $model_pins} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "views_readback_sta: the model lacks [llength $missing] ports of the netlist, [lrange $missing 0 4]"
}
puts $out "$tag: [file tail $::env(READBACK_MODEL)] cell $design with every one of the netlist's [llength $netlist_ports] ports"

# TIMING
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
puts $out [format "%s: report_checks ran, worst setup slack %.3f ns, worst hold slack %.3f ns" $tag \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# PORTS
# A port held by case analysis is constant. Every other port needs a constrained path.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set constant 0
set constrained 0
set unconstrained {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  set pin [sta::get_port_pin_error port $port]
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    incr constant
  } elseif {[get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF"} {
    lappend unconstrained $name
  } else {
    incr constrained
  }
}
if {[llength $unconstrained]} {
  error "views_readback_sta: [llength $unconstrained] unconstrained ports, [lrange $unconstrained 0 9]"
}
puts $out "$tag: [llength $clock_sources] clock ports, $constrained constrained ports, $constant held by case analysis, none unconstrained"
close $out
