set build $::env(BUILD)
set reports $build/reports

source flow/libs.tcl
read_db $build/3_cts.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ROUTING RESOURCES
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow does not stop the stage, so the congestion report and picture are written anyway.
# The summary fails the report target on any overflow.
file mkdir $reports
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/congestion.rpt -verbose
set log [utl::teeStringEnd]
set report [open $reports/route_global.log w]
puts $report $log
close $report
write_guides $build/4_1_route_global.guide

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
utl::redirectFileBegin $reports/route_global_timing.txt
puts [format "setup WNS slow %.3f ns, TNS %.3f ns" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts [format "hold WNS fast %.3f ns, TNS %.3f ns" [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -digits 3
utl::redirectFileEnd
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build/4_1_route_global.odb
