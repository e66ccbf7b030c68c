# ----------------------------------------------------------------
# final.tcl: fill, checks and hand-off views of the routed block
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/net_names.tcl

read_db $build_dir/$::env(FINAL_INPUT).odb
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
# The ECO stage renamed the tree's nets; nets that fill or a late
# repair named after an instance are renamed here
rename_instance_nets

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
write_def     $build_dir/objects/6_final.def
write_verilog $build_dir/6_final.v
write_abstract_lef $build_dir/6_final.lef
save_stage 6_final
