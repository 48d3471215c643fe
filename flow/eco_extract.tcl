# ECO_WORK is the round's folder (its parasitics, lists and reports), ECO_INPUT the database the
# round starts from and ECO_OUTPUT the one it writes (Makefile, section ECO rounds).
set build $::env(ECO_WORK)

source flow/libs.tcl
read_db $::env(ECO_INPUT)
source $::env(RC_TCL)

# EXTRACTED PARASITICS
# In a session of its own, so that the ECO session never extracts before it routes: every ECO
# run that extracted in its own session flooded the detailed router, and no run that did not.
foreach {corner factor} $::rc_corner_factors {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $build/eco_$corner.spef
}
