# INPUT PORT BUFFERS
# buffer_ports runs before scan stitching, when the scan_in ports drive nothing, so it leaves
# them without a buffer; the chains are then stitched straight to the ports. On R14 sign-off's
# electrical check found scan_in[0], [1], [5] and [7] meeting logic with no buffer between.
# Every signal input port whose net reaches a pin other than the input of a buffer, a delay cell
# or an antenna diode gets one sg13g2_buf_1 (the cell buffer_ports uses), placed inside the core
# next to the port; legalization follows in the caller. insert_buffer adds a number to each name.
# Diodes and delay cells count as no logic: a first version counted them, and on R14's routed
# database buffered 298 ports that already had a buffer. This one finds the same four ports as
# sign-off there. Returns the names of the ports that were buffered.
proc buffer_bare_inputs {prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && $master ne "sg13g2_antennanp"} {
        set bare 1
      }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_port_buffer -net_name ${prefix}_port_net
    lappend buffered [$bterm getName]
  }
  puts "port buffers: [llength $buffered] input ports buffered: [join $buffered {, }]"
  return $buffered
}
