# ----------------------------------------------------------------
# eco.tcl: clock and timing repair on the routed block, one step a session
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl
source [file dirname [info script]]/trunk_sizing.tcl
source [file dirname [info script]]/net_names.tcl

# The lclk trunk's sizes and setup at SS in func, then hold at FF in
# func and in shift. Each step works on extracted parasitics, moves only
# the cells it adds or resizes, and routes the nets that it touched.
set step $::env(ECO_STEP)
set steps {
  setup      {6_route      6_eco_setup  ss func}
  hold_func  {6_eco_setup  6_eco_hold   ff func}
  hold_shift {6_eco_hold   6_eco        ff shift}
}
if {![dict exists $steps $step]} {
  error "ECO_STEP is '$step', expected one of [dict keys $steps]"
}
lassign [dict get $steps $step] from to corner mode

# Latest arrival plus skew over pins, the figure that a balance lowers
proc tree_cost {pins} {
  lassign [arrival_window $pins] early late
  return [expr {2 * $late - $early}]
}

read_db $build_dir/$from.odb
read_corners $corner
restrict_cells
set_parasitics
set_flow_routing_layers
set block [ord::get_db_block]

# Before extraction: a net with an instance's name loses its nodes in
# the SPEF (STA-1652 on every lclk leaf net in the first try)
rename_instance_nets

set ::clock_tree_built 1
read_constraints [dict get [list func $func_sdc shift $::env(SHIFT_SDC)] $mode]

# As in the hold stage: scan_en goes free in shift, and the chain hops
# and the functional D pins are repaired
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_ck [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# ----------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/objects/$to.spef
read_spef $build_dir/objects/$to.spef

set check [expr {$step eq "setup" ? "max" : "min"}]
puts "before: worst slack [format %.1f [worst_slack -$check]] ps, total [format %.1f [total_negative_slack -$check]] ps"
report_checks -path_delay $check -group_path_count 5 -format end > $build_dir/reports/${to}_before.txt

set lclk_pins [register_pins [[[$block findInst lclk_clock_branch] findITerm Y] getNet]]
if {$mode eq "func"} {
  set_propagated_clock [get_clocks lclk]
  puts [format "lclk before: %.1f to %.1f ps at %s" {*}[arrival_window $lclk_pins] $corner]
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
if {$step eq "setup"} {
  # Trunk sizes on the extracted wires: every level at its fastest size,
  # then each level and the leaves brought down towards the latest
  # register from the top, which holds the early branches back. A
  # level's sizes stay only where they lower the latest arrival plus
  # the skew.
  set levels [trunk_levels]
  foreach level {1 2 3 4} {
    set counts [size_for_speed [dict get $levels $level] $trunk_masters]
    puts [format "lclk trunk level %d at speed: %s, %.1f to %.1f ps" $level $counts {*}[arrival_window $lclk_pins]]
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match lclk_leaf* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  dict set levels leaves $leaves
  set limit [expr {[lindex [arrival_window $lclk_pins] 1] + 1.0}]
  foreach level {1 2 3 4 leaves} {
    set buffers [dict get $levels $level]
    set masters {}
    foreach buffer $buffers {
      lappend masters [$buffer getMaster]
    }
    set cost   [tree_cost $lclk_pins]
    set counts [size_for_balance $buffers $trunk_masters $limit]
    if {[tree_cost $lclk_pins] > $cost + 0.5} {
      foreach buffer $buffers master $masters {
        $buffer swapMaster $master
      }
      set counts "sizes not kept"
    }
    puts [format "lclk %s balanced: %s, %.1f to %.1f ps" $level $counts {*}[arrival_window $lclk_pins]]
  }

  # Slew and capacitance on the extracted wires first: run V2 found 650
  # pins over the slew limit at SS on the routed layout of run R12
  repair_design
  allow_slvt
  repair_timing -setup -repair_tns 100
} else {
  repair_timing -hold -hold_margin 5
}

# Cells that the repair left alone are locked, so that legalization
# moves only the new and resized ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every added, resized or moved cell lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "cells changed: [expr {[llength [$block getInsts]] - [llength $locked]}], nets rerouted: [dict size $touched] ($rewired had wires)"

connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/reports/${to}_congestion.rpt

# ----------------------------------------------------------------
# Route
# ----------------------------------------------------------------
detailed_route \
  -output_drc $build_dir/reports/${to}_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Slack on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/objects/$to.spef
read_spef $build_dir/objects/$to.spef
puts "after: worst slack [format %.1f [worst_slack -$check]] ps, total [format %.1f [total_negative_slack -$check]] ps"
if {$mode eq "func"} {
  puts [format "lclk after: %.1f to %.1f ps at %s" {*}[arrival_window $lclk_pins] $corner]
}
report_checks -path_delay $check -group_path_count 5 -format end > $build_dir/reports/${to}_after.txt

check_supplies
check_antennas -report_file $build_dir/reports/${to}_antennas.rpt
save_stage $to
