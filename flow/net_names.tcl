# The tree stage names each buffer it inserts and the buffer's output net alike, and
# insert_buffer can append the same number to both. A netlist cannot hold an instance and a net
# of one name, so every such net gets the suffix _net (a further number while that is taken).
proc rename_nets_named_like_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    set count 0
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      set new ${name}_net[incr count]
    }
    $net rename $new
    incr renamed
  }
  puts "renamed $renamed nets that shared an instance's name"
}
