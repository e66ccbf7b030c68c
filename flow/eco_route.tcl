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
# Reads a router report into a list of violations, each a dict of type,
# layer, box in database units and source nets
proc read_violations {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set violations {}
  set handle [open $file_name]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type: (.*)$} $line -> type]} {
      set violation [dict create type [string trim $type] nets {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend violation nets [string map {\\ {}} $name]
        }
      }
    } elseif {[regexp {^\s*comment:} $line]} {
      continue
    } elseif {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)\s*$} $line -> x1 y1 x2 y2 layer]} {
      set box {}
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend box [expr {round($value * $dbu)}]
      }
      dict set violation box $box
      dict set violation layer $layer
      lappend violations $violation
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "$file_name: line not understood: $line"
    }
  }
  close $handle
  return $violations
}

set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 64}]
detailed_route \
  -output_drc $build_dir/reports/6_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $end_iteration \
  -verbose 1
set violations [read_violations $build_dir/reports/6_eco_drc.rpt]
puts "violations left after the route: [llength $violations]"

# ----------------------------------------------------------------
# Violations left
# ----------------------------------------------------------------
# The router can keep a few violations in one place through every later
# pass (4 M3 spacing violations from pass 22 to pass 52 in run R26).
# The nets of each, and every signal net with a pin within 2 um of it,
# lose their wires and are routed again from their guides with the rest
# of the block's wires kept.
if {[llength $violations] > 100} {
  puts "too many violations for a repair of each"
} elseif {[llength $violations]} {
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set reroute [dict create]
  set areas {}
  foreach violation $violations {
    lassign [dict get $violation box] x1 y1 x2 y2
    lappend areas [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    puts "[dict get $violation type] on [dict get $violation layer] at ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}]): [dict get $violation nets]"
    foreach name [dict get $violation nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "violation names no net of the block: $name"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set reroute $name $net
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set reroute [$net getName] $net
    }
  }

  # The router routes every net that has a guide, so the nets that keep
  # their wires lose their guides
  set cleared 0
  foreach net [$block getNets] {
    if {[dict exists $reroute [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } elseif {[llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  }
  puts "nets routed again: [dict size $reroute]; nets kept without their guides: $cleared"

  detailed_route \
    -output_drc $build_dir/reports/6_eco_repair_drc.rpt \
    -droute_end_iter $end_iteration \
    -verbose 1
  puts "violations left after the repair: [llength [read_violations $build_dir/reports/6_eco_repair_drc.rpt]]"
}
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
