# ----------------------------------------------------------------
# report.tcl: timing and area of the placed design
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_place.odb
read_corners {ss ff}
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
read_constraints $func_sdc
estimate_parasitics -placement

set reports $build_dir/reports
set summary $reports/place_timing.txt

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------
# Clocks are ideal until the tree is built, so the forwarded TX clocks
# lack the delay of their inverter chains here
set block [ord::get_db_block]
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}

set handle [open $summary w]
puts $handle "func, placed, ideal clocks, estimated wires, worst of ss and ff"
puts $handle [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
close $handle

report_design_area         >> $summary
report_worst_slack -max    >> $summary
report_tns -max            >> $summary
report_worst_slack -min    >> $summary
report_tns -min            >> $summary

# ----------------------------------------------------------------
# Paths
# ----------------------------------------------------------------
report_checks -path_delay max -scenes ss -group_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup_ss.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 >> $reports/place_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/place_hold_ff.txt

# ----------------------------------------------------------------
# Layout view
# ----------------------------------------------------------------
write_def $build_dir/objects/4_place.def
