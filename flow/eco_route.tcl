# ----------------------------------------------------------------
# eco_route.tcl: route of the block after the ECO repair
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl
source [file dirname [info script]]/net_names.tcl

read_db $build_dir/6_eco_late_shift.odb
read_corners ss
restrict_cells
set_parasitics
set_flow_routing_layers
set block [ord::get_db_block]
rename_instance_nets

# ----------------------------------------------------------------
# Wires and guides
# ----------------------------------------------------------------
# Every signal net is routed again from its guide. Routing only the nets
# that the repair changed, with their routed neighbours over the new
# cells, left 62 violations after 55 passes and stopped three times on
# pins without an access point beside new cells (run E7). The route
# stage's guides stay valid for every net whose pins the repair kept, and
# the repair steps guide the nets that they changed.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    error "net [$net getName] has no guide"
  }
}
puts "signal nets routed again from their guides: $destroyed"

# ----------------------------------------------------------------
# Route
# ----------------------------------------------------------------
set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 64}]
detailed_route \
  -output_drc $build_dir/reports/6_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $end_iteration \
  -verbose 1
set drc_report [open $build_dir/reports/6_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "violations left after the route: $violations"
check_antennas -report_file $build_dir/reports/6_eco_antennas.rpt
check_supplies
save_stage 6_eco

# ----------------------------------------------------------------
# Slack on the extracted wires
# ----------------------------------------------------------------
# Extraction drops the router's patches from the wires, so it comes
# after the database is written
set ::clock_tree_built 1
read_constraints $func_sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/objects/6_eco.spef
read_spef -corner ss $build_dir/objects/6_eco.spef
puts [format "routed: worst setup slack %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/6_eco_setup_ss.txt
