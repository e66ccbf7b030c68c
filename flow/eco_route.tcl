# ----------------------------------------------------------------
# eco_route.tcl: route of the nets that the ECO repair changed
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl
source [file dirname [info script]]/net_names.tcl

read_db $build_dir/6_eco_setup.odb
read_corners ss
restrict_cells
set_parasitics
set_flow_routing_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
rename_instance_nets

# ----------------------------------------------------------------
# Cells placed by the repair
# ----------------------------------------------------------------
# The repair steps leave every net of a cell that they added, moved or
# resized without wires, so such a cell has no routed signal net
set placed {}
foreach inst [$block getInsts] {
  set nets 0
  set open 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  if {$nets && $open == $nets} {
    lappend placed $inst
  }
}

# ----------------------------------------------------------------
# Routed nets over those cells
# ----------------------------------------------------------------
# A routed net that keeps its wires has no guide, and the router cannot
# move it. Where its M1 or M2 wires cross a placed cell, the new nets
# could not reach that cell's pins without a short (run R23's first ECO
# route kept 39 M2 violations through ten passes). Such a net loses its
# wires and keeps its guide from the route stage.
set halo [expr {round(0.1 * $dbu)}]
set bin  [expr {2 * $dbu}]
set areas {}
set grid  {}
foreach inst $placed {
  set box  [$inst getBBox]
  set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend areas $area
  lassign $area x0 y0 x1 y1
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      dict lappend grid $x,$y [expr {[llength $areas] - 1}]
    }
  }
}

proc crosses_placed_cell {wire} {
  global grid areas bin
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set member [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $member]} {
      set shape [$member cget -shape]
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2 V2}} continue
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
          if {![dict exists $grid $x,$y]} continue
          foreach index [dict get $grid $x,$y] {
            lassign [lindex $areas $index] ax0 ay0 ax1 ay1
            if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# Nets whose pins lie far from every placed cell are passed over
set reach [expr {5 * $dbu}]
set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box  [$net getTermBBox]
  set near 0
  for {set x [expr {([$box xMin] - $reach) / $bin}]} {!$near && $x <= ([$box xMax] + $reach) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
      if {[dict exists $grid $x,$y]} {
        set near 1
        break
      }
    }
  }
  if {$near && [crosses_placed_cell $wire]} {
    lappend neighbours $net
  }
}
foreach net $neighbours {
  if {![llength [$net getGuides]]} {
    error "net [$net getName] crosses a placed cell and has no guide"
  }
  odb::dbWire_destroy [$net getWire]
}
puts "cells placed by the repair: [llength $placed], routed nets over them routed again: [llength $neighbours]"

# ----------------------------------------------------------------
# Nets without access points
# ----------------------------------------------------------------
# The router can stop on a pin without an access point on a routed net
# that no step changed (DRT-1231, a pin beside new cells in run R23).
# The step then adds that net to the list in ECO_REROUTE_FILE and exits
# with status 3, and make runs it again: a net on the list loses its
# wires and keeps its guide.
set reroute_file $::env(ECO_REROUTE_FILE)
set reroute {}
if {[file exists $reroute_file]} {
  set handle [open $reroute_file]
  set reroute [split [string trim [read $handle]] \n]
  close $handle
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$reroute_file names no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------
# Guides
# ----------------------------------------------------------------
# The router takes every net that has a guide, and would route the
# routed nets again over their own wires (run E1: 3.3 million violations
# at 30% of the first pass). Routed nets therefore lose their guides, and
# a net without wires must have one.
set cleared 0
set open    0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    if {[llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {![llength [$net getGuides]]} {
      error "net [$net getName] has neither wires nor a guide"
    }
    incr open
  }
}
puts "nets to route: $open, routed nets without their guides: $cleared"

# ----------------------------------------------------------------
# Route
# ----------------------------------------------------------------
set attempt_log $build_dir/reports/6_eco_attempt.log
utl::teeFileBegin $attempt_log
set failed [catch {
  detailed_route \
    -output_drc $build_dir/reports/6_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
  set handle [open $attempt_log]
  set text [read $handle]
  close $handle
  if {[llength $reroute] >= 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error "detailed route: $message"
  }
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "detailed route: no instance $inst_name"
  }
  set name [[[$inst findITerm $term_name] getNet] getName]
  puts "route stopped at $pin_name; net $name is routed again in the next session"
  set handle [open $reroute_file a]
  puts $handle $name
  close $handle
  exit 3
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
