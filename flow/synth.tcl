yosys -import
package require json

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# SOURCES
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

set cell_lib [lindex $::env(SLOW_LIBS) 0]
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
# LANES is set only to record the size of other configurations.
if {[info exists ::env(LANES)]} {
  lappend slang_args -G LANES=$::env(LANES)
}
foreach dir [dict get $design inc] {
  lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# ELABORATE AND FLATTEN
synth -top $top -flatten -run :fine
opt_clean -purge

synth -top $top -run fine:check -noabc
opt -purge

# Flops are named after the register they hold, which keeps equivalence register to register.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAP
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

# Fanout buffering is left to repair_design, which sees the placement.
set target $::env(CLOCK_PERIOD_PS)
abc -liberty $cell_lib {*}$dont_use -D $target \
  -script "+strash;dch;map -D $target -B 0.9;topo;stime -c;upsize -c -D $target;dnsize -c -D $target;stime -c"

splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# CHECK AND REPORT
tee -o $reports/synth_check.txt check -mapped -assert

set lib_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend lib_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$lib_args

set handle [open $reports/synth_stat.txt]
set stat [read $handle]
close $handle
regexp {Chip area for module '\\?[^']+': ([0-9.]+)} $stat -> area
set cells [llength [tee -q -s result.string select -list t:*]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_*df*]]
set srams [llength [tee -q -s result.string select -list t:$::env(SRAM)]]
set summary [format "%s: %d cells, %d flops, %d SRAMs, %.0f um2" $top $cells $flops $srams $area]
set handle [open $reports/synth_stat.txt a]
puts $handle $summary
close $handle
puts $summary

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
