# ----------------------------------------------------------------
# global_route.tcl: global route, with repair on the routed estimate
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl

read_db $build_dir/5_hold.odb

# One corner a session, as in the tree's repair: setup at SS here, and
# hold is left to the repair at FF before global routing
set ::clock_tree_built 1
read_corners ss
restrict_cells
set_parasitics
set_wire_rc -clock -layer $clock_leaf_layer

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------
# Signals on M2 to M7 (M1 only inside cells), clock trunks on M6 and
# M7. M8 and M9 carry the supply mesh alone. A quarter of M4 and M5 is
# held back for the detailed router, and more of M2 and M3, which the
# cell pins crowd.
# M6 and M7 keep a tenth only. Over the SRAMs M6 is the only horizontal
# layer, and the buses that cross them fill it; with a quarter held back
# the lclk trunk went round the TAG macro on M2 to M5 (run T21: a 142 um
# trunk net routed over 272 um, 456 ps at SS).
read_constraints $func_sdc
set_flow_routing_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
# Not timing driven: the router's slack updates took the whole design's
# delays again in each maze routing pass (over 15 minutes without one
# pass reported at 200,000 cells); timing is repaired below instead
global_route \
  -guide_file $build_dir/objects/route.guide \
  -congestion_report_file $build_dir/reports/5_congestion.rpt \
  -congestion_iterations 50 \
  -critical_nets_percentage 0 \
  -verbose

estimate_parasitics -global_routing

# ----------------------------------------------------------------
# lclk trunk on the global route
# ----------------------------------------------------------------
# The trunk is sized again by the ECO stage on extracted parasitics, not
# here: after a size change the estimator drops the buffer's nets, and
# the arrivals read next came out 30 to 50 ps early (run R14)
set_propagated_clock [get_clocks lclk]
set lclk_pins [register_pins [[ord::get_db_block] findNet lclk_clock_branch]]
puts [format "lclk trunk on the global route: %.1f to %.1f ps at SS" {*}[arrival_window $lclk_pins]]

# Repair against the routed estimate, then route the changes
allow_slvt
repair_design
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental \
  -guide_file $build_dir/objects/route.guide \
  -congestion_report_file $build_dir/reports/5_congestion.rpt

report_design_area

check_supplies
check_constrained 5_grt
save_stage 5_grt
