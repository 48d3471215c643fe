# Liberty view of the routed block at one corner (VIEW_CORNER: slow or fast), in a session of
# its own: with both corners loaded, the fast view would take the slow corner's delays.
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views

foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $build/final_$corner.spef
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
