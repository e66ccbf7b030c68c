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
# M7. M8 and M9 carry the supply mesh alone. A quarter of every layer is
# held back for the detailed router, and more of M2 and M3, which the
# cell pins crowd.
read_constraints $func_sdc
set_flow_routing_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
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
# lclk trunk balance on the global route
# ----------------------------------------------------------------
# The tree stage sizes the two lowest trunk levels on placement
# estimates. Routed, some of their nets carry twice the load that was
# estimated (run R9: a BUFx4f driving 31.8 fF at a 92 ps slew, and 409.5
# ps of insertion at SS), so each buffer of those levels is sized again
# on the global route, as in the tree stage but up to BUFx16f, and
# each level twice, since a level's sizes change the loads of the one
# above it.
proc size_trunk_level {buffers masters} {
  set db [ord::get_db]
  set sinks {}
  foreach buffer $buffers {
    dict set sinks $buffer [register_pins [[$buffer findITerm Y] getNet]]
  }
  set windows {}
  foreach name $masters {
    set master [$db findMaster $name]
    foreach buffer $buffers {
      $buffer swapMaster $master
    }
    foreach buffer $buffers {
      dict set windows $buffer $name [arrival_window [dict get $sinks $buffer]]
    }
  }

  # Each buffer takes the slowest size whose registers arrive no later
  # than the latest branch of the level at its fastest size
  set limit ""
  foreach buffer $buffers {
    set fastest ""
    foreach window [dict values [dict get $windows $buffer]] {
      set late [lindex $window 1]
      if {$fastest eq "" || $late < $fastest} {
        set fastest $late
      }
    }
    if {$limit eq "" || $fastest > $limit} {
      set limit $fastest
    }
  }
  set counts {}
  foreach buffer $buffers {
    set best ""
    dict for {name window} [dict get $windows $buffer] {
      lassign $window early late
      if {$late > $limit + 0.01} continue
      if {$best eq "" || $early > $best_early} {
        set best $name
        set best_early $early
      }
    }
    $buffer swapMaster [$db findMaster $best]
    dict incr counts [string map {_ASAP7_75t_SL ""} $best]
  }
  return $counts
}

set_propagated_clock [get_clocks lclk]
set trunk_masters {
  BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set trunk_levels {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^lclk_trunk((?:_[0-9]+)+)$} [$inst getName] -> path]} {
    dict lappend trunk_levels [llength [split [string trimleft $path _] _]] $inst
  }
}
set lclk_pins [register_pins [[ord::get_db_block] findNet lclk_clock_branch]]
puts [format "lclk trunk on the global route: %.1f to %.1f ps at SS" {*}[arrival_window $lclk_pins]]

# The sizes are changed behind the parasitics estimator, which then
# stops the repair (EST-0104). The changed nets are routed again, and the
# estimator is reset by a placement estimate before the routed one.
global_route -start_incremental
foreach level {3 4 3 4} {
  set counts [size_trunk_level [dict get $trunk_levels $level] $trunk_masters]
  puts [format "lclk trunk level %d sized: %s, %.1f to %.1f ps at SS" $level $counts {*}[arrival_window $lclk_pins]]
}
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing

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
