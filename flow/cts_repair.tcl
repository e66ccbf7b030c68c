# ----------------------------------------------------------------
# cts_repair.tcl: setup repair at SS with the tree in place
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl

read_db $build_dir/5_tree.odb

# One corner a session: with both loaded, the forwarded TX clocks take
# latencies from both corners and the TX ports show misses of about 290 ps
# that neither corner has alone
read_corners ss
restrict_cells
set_parasitics
set_flow_routing_layers

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure when they are read with the tree built
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_clock_wires

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
repair_design
allow_slvt
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
connect_supplies
check_supplies
check_macros
check_constrained 5_cts
save_stage 5_cts
