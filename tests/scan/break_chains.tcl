set build $::env(BUILD)
set work $build/scan_fail
file mkdir $work

read_db $build/2_3_scan_stitch.odb
set block [ord::get_db_block]

# SWAP CHAINS 0 AND 1
# The clk_core chains are balanced, so only their patterns tell chains 0 and 1 apart.
# write_verilog names a port after its net, so the loads change nets rather than the ports.
set first_net [[$block findBTerm {scan_in[0]}] getNet]
set second_net [[$block findBTerm {scan_in[1]}] getNet]
set first_loads [$first_net getITerms]
set second_loads [$second_net getITerms]
foreach iterm $first_loads {
  $iterm disconnect
  $iterm connect $second_net
}
foreach iterm $second_loads {
  $iterm disconnect
  $iterm connect $first_net
}

# CUT CHAIN 7
# The SI pin of the last flop is tied low, because Verilator gives an open input any value it likes.
set report [open $build/reports/scan_chains.txt]
set row [lindex [regexp -inline -line {^7 .*} [read $report]] 0]
close $report
set last [lindex [regexp -all -inline {\S+} $row] end]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_cut_tie]
set tie_net [odb::dbNet_create $block scan_cut]
[$tie findITerm L_LO] connect $tie_net
set scan_pin [[$block findInst $last] findITerm SCD]
$scan_pin disconnect
$scan_pin connect $tie_net
puts "swapped the loads of scan_in\[0\] and scan_in\[1\], tied the SI pin of $last low"

write_verilog $work/netlist.v
