# Sign-off's function mode reads this file after mbf_tile_func.sdc. The flow reads only the
# first, with the test inputs free, so that its repair covers the test paths as well.

# Function mode holds test_mode low (interface note, section Scan and test): the resets then reach the
# registers only through their synchronizers and the SRAMs take their functional enables.
set_case_analysis 0 [get_ports test_mode]
# Function mode holds scan_en low: every scan flop takes its functional input and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
