# ----------------------------------------------------------------
# net_names.tcl: nets renamed apart from instances
# ----------------------------------------------------------------
# In Verilog a wire and an instance share one namespace, and in SPEF a
# net's node (net:N) reads as an instance's pin when an instance has the
# net's name. The buffers that the tree stage adds (lane branches and
# leaves, leaf clock gates, the fanout trees of scan_en and test_mode)
# have their output net's name, so each such net takes a suffix before
# any extraction or netlist is written.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "nets renamed apart from an instance of the same name: $renamed"
}
