# ECO_WORK is the round's folder (its parasitics, lists and reports), ECO_INPUT the database the
# round starts from and ECO_OUTPUT the one it writes (Makefile, section ECO rounds).
set build $::env(ECO_WORK)
set reports $build/reports

source flow/libs.tcl
read_db $::env(ECO_OUTPUT)
source $::env(RC_TCL)
source flow/clock_wires.tcl
set ::clock_tree_built 1

# SLACK AFTER THE ECO
# A session of its own on the database that flow/eco.tcl wrote, extracted as the final stage
# extracts it, so that the stage's result is measured on what the next stage reads.
read_constraints $::env(FUNC_SDC)
foreach {corner factor} $::rc_corner_factors {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $build/eco_after_$corner.spef
  read_spef -corner $corner $build/eco_after_$corner.spef
}
proc slack_line {label} {
  puts [format "%s: setup WNS slow %.3f ns, TNS %.3f ns; hold WNS fast %.3f ns, slow %.3f ns" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
file mkdir $reports
slack_line "after ECO, func"
utl::redirectFileBegin $reports/eco_after.txt
slack_line "after ECO, func"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_design_area
