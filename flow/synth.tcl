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
foreach dir [dict get $design inc] {
  lappend slang_args -I$dir
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  dict for {name value} [dict get $design defines] {
    lappend slang_args -D$name=$value
  }
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# ELABORATE AND FLATTEN
synth -top $top -flatten -run :fine
opt_clean -purge

# Flops take the name of the register they hold (u_lane[3].acc[5] and so on), which keeps the
# equivalence check register to register.
splitnets
rename -wire -suffix _reg t:$*dff* t:$*dffe* t:$*sdff* t:$*adff* t:$*aldff* t:$*dffsr*

synth -top $top -run fine:check -noabc
opt -purge

# MAP
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

# Buffering is left to repair_design, which sees the placement.
set abc_script "+strash;dch;map -D $::env(CLOCK_PERIOD_PS) -B 0.9;topo;stime -c;upsize -c -D $::env(CLOCK_PERIOD_PS);dnsize -c -D $::env(CLOCK_PERIOD_PS);stime -c"
abc -liberty $cell_lib {*}$dont_use -D $::env(CLOCK_PERIOD_PS) -script $abc_script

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
set flops [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*df*]] "\n"]]
set cells [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set summary "SYNTH $top: $cells cells, $flops flops"
set handle [open $reports/synth_stat.txt a]
puts $handle $summary
close $handle
puts $summary

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
