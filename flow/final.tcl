set build $::env(BUILD)
set reports $build/reports

source flow/libs.tcl
source flow/net_names.tcl
read_db $build/5_1_eco.odb
rename_nets_named_like_instances
source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Every cell that repair, the tree, the diodes and the fill added sits on the supply nets.
global_connect

# Database and DEF first: extraction drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $build/final_logic.v
write_abstract_lef -bloat_occupied_layers $build/final.lef

# PARASITICS
# The kit's OpenRCX rules hold one nominal model. The slow corner takes it at 111 % and the
# fast corner at 89 %, the spread that the sign-off tool states for this kit's corners.
foreach {corner factor} {slow 1.11 fast 0.89} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $build/final_$corner.spef
  read_spef -corner $corner $build/final_$corner.spef
}

utl::redirectFileBegin $reports/final_timing.txt
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_design_area
