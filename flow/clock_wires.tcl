# Clock nets are routed on the layers of CLOCK_LAYERS (Metal4 and Metal5), whose resistance per
# micron is about a quarter of the platform's clock wire figure, which follows Metal2. Estimates
# before detailed routing use the same layers, so that the tree is built for the wires it gets.
lassign [split $::env(CLOCK_LAYERS) -] clock_bottom clock_top
foreach {corner factor} $::rc_corner_factors {
  set_wire_rc -clock -layers [list $clock_bottom $clock_top] -corner $corner
}
