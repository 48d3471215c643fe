set build $::env(BUILD)

source flow/libs.tcl
read_db $build/1_2_pins.odb

# The swap comes before the power grid because scan_replace fails on a block that already
# has one. Chains are stitched after placement, so the scan pins stay open until then.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
report_dft_config
scan_replace

write_db $build/1_3_scan.odb
