set build $::env(BUILD)
set reports $build/reports

source flow/libs.tcl
read_db $build/3_cts.odb
source $::env(RC_TCL)
source flow/clock_wires.tcl
set ::clock_tree_built 1
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# SCAN SHIFT HOLD
# In scan shift the three clocks share the tester's edge, so every path between pclk, clk_smp
# and clk_core has a hold check, and so does scan_out against clk_core. Function mode makes
# the pclk copies false paths for hold, so repair in that mode never saw them: run R1 missed
# hold in shift mode by up to 0.414 ns on about 700 endpoints, and at scan_out[7] by 0.092 ns.
# This stage repairs hold with the shift constraints alone. Setup in shift has a 40 ns period.
read_constraints $::env(SHIFT_SDC)
estimate_parasitics -placement

proc hold_line {label} {
  puts [format "%s: shift hold WNS slow %.3f ns, fast %.3f ns; setup WNS slow %.3f ns" $label \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]
}

file mkdir $reports
hold_line "before shift repair"
utl::redirectFileBegin $reports/shift_hold_before.txt
hold_line "before shift repair"
report_checks -path_delay min -corner slow -digits 3
report_checks -path_delay min -corner fast -digits 3
utl::redirectFileEnd

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
hold_line "after shift repair"
utl::redirectFileBegin $reports/shift_hold_after.txt
hold_line "after shift repair"
report_checks -path_delay min -corner slow -digits 3
report_checks -path_delay min -corner fast -digits 3
utl::redirectFileEnd
report_design_area

write_db $build/3_1_shift_hold.odb
