# ----------------------------------------------------------------
# final.tcl: fill, checks and hand-off views of the routed block
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_eco.odb
read_corners {ss ff}
set_parasitics

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------
# Decap first where it fits, then plain fillers in what is left. The
# placer fills a gap beside an SLVT cell with cells of its implant only,
# so both flavours are listed.
set fill_cells {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies
check_macros

# ----------------------------------------------------------------
# Net names
# ----------------------------------------------------------------
# In Verilog a wire and an instance share one namespace. The buffers that
# the tree stage adds (lane branches and leaves, leaf clock gates, the
# fanout trees of scan_en and test_mode) have their output net's name,
# which a netlist reader rejects, so each such net takes a suffix.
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

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
write_def     $build_dir/objects/6_final.def
write_verilog $build_dir/6_final.v
write_abstract_lef $build_dir/6_final.lef
save_stage 6_final
