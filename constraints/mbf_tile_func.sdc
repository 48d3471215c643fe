# The flow sets clock_tree_built once the tree exists. Sign-off sets it itself.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
create_clock -name clk_core -period 7.142 [get_ports clk_core]
# clk_smp is clk_core divided by 8 outside the block, edges aligned, so its transfers are timed.
create_clock -name clk_smp -period 57.136 [get_ports clk_smp]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -setup 1.7143 [get_clocks clk_smp]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ENVIRONMENT
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# SAMPLE INTERFACE (clk_smp)
set samples [get_ports {smp_data[*] smp_valid}]
set smp_edge [at_mean_arrival clk_smp]
set_input_delay {*}$smp_edge -max 25.0 $samples
set_input_delay {*}$smp_edge -min 0.0 $samples

# BEAM INTERFACE (clk_core)
set beams [get_ports {beam_valid beam_index[*] beam_miss[*] beam_a[*] beam_b[*]}]
set core_edge [at_mean_arrival clk_core]
set_output_delay {*}$core_edge -max 3.2 $beams
set_output_delay {*}$core_edge -min 0.0 $beams

# APB (pclk)
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$apb_edge -max 16.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 16.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# RESETS AND TEST INPUTS
# Resets release through a synchronizer in each domain, and test_mode and scan_in are static in
# function, so each keeps a bound of the fastest period and no hold check.
set static_inputs [get_ports {rst_core_n rst_smp_n presetn test_mode scan_in[*]}]
set_max_delay 7.142 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
# scan_en is held low in function mode (mbf_tile_func_case.sdc); the flow times its changes with
# the bound in mbf_tile_func_flow.sdc.
# scan_out is tied low until the chains are stitched, and in function it is static like scan_in.
set_max_delay 7.142 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS BETWEEN PCLK AND CLK_CORE
# Requests and acknowledges are four-phase levels, each into the first stage of an mbf_sync.
set first_stages [get_pins {*_sync.stage1*/D}]
# pclk to clk_core: the commit and snapshot requests, bounded by one core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks pclk] -to $first_stages
set_false_path -hold -from [get_clocks pclk] -to $first_stages
# clk_core to pclk: the commit and snapshot acknowledges, bounded by one pclk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages

# The core copies the staging registers into its capture set while the request holds them still.
set capture_set [get_pins {u_commit.capture_*/D}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks pclk] -to $capture_set
set_false_path -hold -from [get_clocks pclk] -to $capture_set

# The snapshot is loaded a cycle before its acknowledge and has no reset, so it holds still until
# the APB read ends.
set snapshot [get_cells {snapshot_count* snapshot_aligned* snapshot_phase_error*}]
set_max_delay 40.0 -ignore_clock_latency -from $snapshot -to [get_clocks pclk]
set_false_path -hold -from $snapshot -to [get_clocks pclk]
