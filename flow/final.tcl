# ----------------------------------------------------------------
# final.tcl: fill, checks and hand-off views of the routed block
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_route.odb
read_corners {ss ff}
set_parasitics

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------
# Decap first where it fits, then plain fillers in what is left
filler_placement {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
check_placement -verbose
connect_supplies
check_supplies
check_macros

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
write_def     $build_dir/objects/6_final.def
write_verilog $build_dir/6_final.v
write_abstract_lef $build_dir/6_final.lef
save_stage 6_final
