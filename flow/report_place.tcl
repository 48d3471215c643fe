set build $::env(BUILD)
set reports $build/reports

source flow/libs.tcl
read_db $build/2_place.odb
source $::env(RC_TCL)
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

# PATH CLASSES
set srams [get_cells -filter "ref_name == $::env(SRAM)" *]
set lanes [get_cells $::env(LANE_REGISTERS)]
set accumulators [get_cells $::env(ACCUMULATOR_REGISTERS)]
set classes [list \
  sram_read [list -from $srams] \
  sram_address [list -from [all_registers -edge_triggered] -to $srams] \
  lane [list -to $lanes] \
  accumulator [list -from $accumulators -to $accumulators] \
  input_port [list -from [all_inputs]] \
  output_port [list -to [all_outputs]] \
  all [list]]

set table [open $reports/place_paths.tsv w]
puts $table "class\tcheck\tcorner\tslack_ns\tstartpoint\tendpoint"
foreach {class selection} $classes {
  foreach {check corner} {max slow min fast} {
    set path [lindex [find_timing_paths {*}$selection -path_delay $check -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      puts $table "$class\t$check\t$corner\tnone\t-\t-"
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $table [format "%s\t%s\t%s\t%.3f\t%s\t%s" $class $check $corner $slack $start $end]
  }
}
close $table

utl::redirectFileBegin $reports/place_timing.txt
foreach {class selection} $classes {
  puts "\n==== $class"
  report_checks {*}$selection -path_delay max -corner slow -fields {slew cap fanout} -digits 3
}
puts "\n==== hold"
report_checks -path_delay min -corner fast -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::redirectFileEnd

utl::redirectFileBegin $reports/place_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
