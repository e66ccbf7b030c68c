# ----------------------------------------------------------------
# detailed_route.tcl: detailed route of the global route's guides
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl
source [file dirname [info script]]/trunk_sizing.tcl

read_db $build_dir/5_grt.odb

# One corner a session, as in the tree's repair: setup at SS here, and
# hold is left to the repair at FF before global routing
set ::clock_tree_built 1
read_corners ss
restrict_cells
set_parasitics
set_wire_rc -clock -layer $clock_leaf_layer

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------
read_constraints $func_sdc
read_guides $build_dir/objects/route.guide
set_flow_routing_layers

# The lclk trunk's nets at twice the spacing on M6 and M7, as the stock
# tree builder gives its root nets, for less coupling on the long trunk
# wires. A wider wire is not legal there: M6 and M7 take only the widths
# of their width table, and an even multiple of the minimum width breaks
# M6.W.3 (run R19 at twice the width: 928 and 76 rect-only violations on
# M6 and M7 after two passes).
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunk_net_count 0
foreach net [trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_net_count
}
puts "lclk trunk nets at double spacing: $trunk_net_count"
set end_iteration [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route \
  -output_drc $build_dir/reports/6_route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1
check_antennas -report_file $build_dir/reports/6_antennas.rpt
save_stage 6_route
