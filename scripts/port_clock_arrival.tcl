set corner $::env(ARRIVAL_CORNER)
if {$corner ni {slow fast}} {
  error "port_clock_arrival: ARRIVAL_CORNER is '$corner', not slow or fast"
}

# DESIGN
foreach lib $::env(ARRIVAL_LIBS) {
  if {![string match *_${corner}_* [file tail $lib]]} {
    error "port_clock_arrival: $lib is not a $corner corner view"
  }
  read_liberty $lib
}
foreach file [list $::env(ARRIVAL_DB) $::env(ARRIVAL_SPEF) {*}$::env(ARRIVAL_SDC)] {
  if {![file readable $file]} {
    error "port_clock_arrival: cannot read $file"
  }
}
if {![string match *_${corner}.spef [file tail $::env(ARRIVAL_SPEF)]]} {
  error "port_clock_arrival: $::env(ARRIVAL_SPEF) is not a $corner corner SPEF"
}
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
foreach sdc $::env(ARRIVAL_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
utl::teeStringBegin
read_spef $::env(ARRIVAL_SPEF)
set log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING [^\]]+\].*$} $log warning]} {
  error "port_clock_arrival: $::env(ARRIVAL_SPEF): $warning"
}

# PORT REGISTERS
# Registers on the budgeted port paths. The SDC chose its reference registers before the SPEF
# was read, so they are chosen again here.
set inputs [get_ports {smp_data[*] smp_valid psel penable pwrite paddr[*] pwdata[*]}]
set outputs [get_ports {beam_valid beam_index[*] beam_miss[*] beam_a[*] beam_b[*] prdata[*] pready pslverr}]
set port_registers {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict lappend port_registers [get_name [get_property $path endpoint_clock]] [get_property $path endpoint_clock_pin]
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
  set clock_pin [get_pins -of_objects [[get_property $path startpoint] instance] -filter "is_clock == 1"]
  dict lappend port_registers [get_name [get_property $path startpoint_clock]] [lindex $clock_pin 0]
}

proc midway {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    error "port_clock_arrival: [get_full_name $pin] sees no rising edge of $clock"
  }
  return [expr {[lindex [dict get $times $clock] 1] * 1e9}]
}

set lines [list "corner $corner" [format "%-9s %9s %9s %9s %9s  %s" clock registers mean reference "port min/max" "reference register"]]
foreach clock {clk_core clk_smp pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "port_clock_arrival: $clock reaches no register"
  }
  set mean [mean_clock_arrival $clock]
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  if {![dict exists $port_registers $clock]} {
    error "port_clock_arrival: no port path on $clock"
  }
  set times [lmap pin [lsort -unique [dict get $port_registers $clock]] {midway $pin $clock}]
  lappend lines [format "%-9s %9d %9.3f %9.3f %6.3f/%.3f  %s" $clock [dict size $pins] $mean [midway $reference $clock] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [get_full_name $reference]]
}

set handle [open $::env(ARRIVAL_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
