# The flow sets clock_tree_built once the tree exists. Sign-off sets it itself.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
# The tester shifts all three clock pins together at 25 MHz, so the clocks are timed as one family.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Every flop shifts from its scan input, and test mode keeps the SRAMs idle and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# TESTER INTERFACE
# The tester drives every input 16 ns (40 %) after the shift edge and strobes every output 16 ns
# before the next one, which leaves the rest of the period for its own skew and the board. Ports are timed against their functional
# clock, and the scan ports against clk_core, since the three shift clocks share one edge.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {scan_in[*]}]
set core_outputs [get_ports {scan_out[*] beam_valid beam_index[*] beam_miss[*] beam_a[*] beam_b[*]}]
set_input_delay {*}$core_edge -max 16.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

set smp_edge [at_mean_arrival clk_smp]
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$smp_edge -max 16.0 $samples
set_input_delay {*}$smp_edge -min 0.0 $samples

set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_edge -max 16.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 16.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# RESETS
# The tester holds the resets still while it shifts. In test mode they reach the flops directly,
# so each keeps a bound of one shift period and has no hold check.
set resets [get_ports {rst_core_n rst_smp_n presetn}]
set_max_delay 40.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
