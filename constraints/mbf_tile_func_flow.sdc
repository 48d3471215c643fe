# The flow reads this file after mbf_tile_func.sdc, in every stage that times function mode.
# Sign-off's function mode holds scan_en low by case analysis (mbf_tile_func_case.sdc), under
# which these lines match no path, so they are kept out of the mode files that sign-off and the
# hand-off views read.
#
# scan_en changes only between a shift and a capture cycle of the 25 MHz scan clocks, so it gets
# one shift period. It reaches every flop and clock gate of the die, whose tree does not fit the
# core period (run R7: 10.9 ns). No hold check: it changes while the clocks are stopped.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
