# ESTIMATED PARASITICS
# Every stage that estimates wires sources this file. It takes the platform's per-layer and
# per-wire RC figures (PLATFORM_RC, fitted by the platform to the kit's OpenRCX rules) and sets
# them at each corner scaled by ::rc_corner_factors, by which the ECO and final stages also
# scale the extracted parasitics: 111 % at the slow corner and 89 % at the fast one, the spread
# that the sign-off tool states for this kit's corners. The
# platform's figures alone are nominal at every corner: on run R11d the routed clock stages ran
# 16 to 37 % slower at the slow corner than their global-route estimates, and the latest
# clk_core sink 0.44 ns later.
set ::rc_corner_factors {slow 1.11 fast 0.89}

proc rc_scaled {words factor} {
  set out {}
  set scale 0
  foreach word $words {
    if {$scale} {
      if {![string is double -strict $word]} { error "$::env(PLATFORM_RC): no number after an RC option: $words" }
      set word [expr {$word * $factor}]
      set scale 0
    } elseif {$word in {-resistance -capacitance}} {
      set scale 1
    }
    lappend out $word
  }
  return $out
}

set rc_commands {}
set stream [open $::env(PLATFORM_RC)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  if {![regexp {^set_(layer|wire)_rc\s} $line] || [string first "-corner" $line] >= 0} {
    error "$::env(PLATFORM_RC): unparsed line: $line"
  }
  lappend rc_commands $line
}
close $stream
if {![llength $rc_commands]} { error "$::env(PLATFORM_RC) sets no RC figure" }
foreach {corner factor} $::rc_corner_factors {
  foreach command $rc_commands {
    {*}[rc_scaled $command $factor] -corner $corner
  }
}
