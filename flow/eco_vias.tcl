# ----------------------------------------------------------------
# eco_vias.tcl: supply via stacks at the route's last violations
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

# The route of every net can keep a few M3 spacing violations between a
# signal wire and the M3 pad of a via stack from an M2 rail to an M5
# strap. In run R27 every violation left after pass 20 was of
# this kind, in the north-east corner under the completer data pins. The
# stack at each such violation is removed, and its rail stays connected
# through the stacks at the straps on either side.
read_db $build_dir/6_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Violations of the last route
# ----------------------------------------------------------------
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "6_eco.odb holds no router markers"
}
# The router files its markers by violation type
proc category_markers {category} {
  set markers {}
  foreach type [$category getMarkerCategories] {
    lappend markers {*}[$type getMarkers]
  }
  return $markers
}
set markers [category_markers $category]
puts "router violations in the database: [llength $markers]"

# ----------------------------------------------------------------
# Stacks beside the violations
# ----------------------------------------------------------------
# A stack's pads and vias are under 0.2 um a side, unlike the rails and
# straps that it joins
set touch [expr {round(0.02 * $dbu)}]
set small [expr {round(0.2 * $dbu)}]
if {[llength $markers] > 100} {
  error "[llength $markers] router violations, too many for a change of the supply vias"
}
set removed 0
set stacks {}
set left {}
foreach marker $markers {
  set box [$marker getBBox]
  set x1 [expr {[$box xMin] - $touch}]
  set y1 [expr {[$box yMin] - $touch}]
  set x2 [expr {[$box xMax] + $touch}]
  set y2 [expr {[$box yMax] + $touch}]
  set done 0
  foreach place $stacks {
    lassign $place sx1 sy1 sx2 sy2
    if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
      set done 1
    }
  }
  if {$done} continue
  set stack {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getDX] >= $small || [$shape getDY] >= $small} continue
        if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 || [$shape yMin] > $y2} continue
        lappend stack $shape
      }
    }
  }
  if {![llength $stack]} {
    lappend left $marker
    continue
  }

  # Every shape of the stack overlaps the pad's span
  set sx1 [tcl::mathfunc::min {*}[lmap shape $stack {$shape xMin}]]
  set sy1 [tcl::mathfunc::min {*}[lmap shape $stack {$shape yMin}]]
  set sx2 [tcl::mathfunc::max {*}[lmap shape $stack {$shape xMax}]]
  set sy2 [tcl::mathfunc::max {*}[lmap shape $stack {$shape yMax}]]
  lappend stacks [list $sx1 $sy1 $sx2 $sy2]
  set net_name [[[[lindex $stack 0] getSWire] getNet] getName]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getDX] >= $small || [$shape getDY] >= $small} continue
      if {[$shape xMax] <= $sx1 || [$shape xMin] >= $sx2 || [$shape yMax] <= $sy1 || [$shape yMin] >= $sy2} continue
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
  puts [format "%s stack removed at (%.3f, %.3f) for a violation on %s" $net_name \
    [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}] [[$marker getTechLayer] getName]]
}
puts "supply shapes removed: $removed; violations without a supply stack beside them: [llength $left]"

# ----------------------------------------------------------------
# Check of the changed places
# ----------------------------------------------------------------
if {$removed} {
  set places {}
  foreach marker $markers {
    set box [$marker getBBox]
    lappend places [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set margin [expr {$dbu}]
  set area [list \
    [expr {[tcl::mathfunc::min {*}[lmap place $places {lindex $place 0}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap place $places {lindex $place 1}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap place $places {lindex $place 2}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap place $places {lindex $place 3}]] + $margin}]]
  drt::check_drc -box $area -output_file $build_dir/reports/6_eco_vias_drc.rpt
  set found 0
  foreach marker [category_markers [$block findMarkerCategory DRC]] {
    set box [$marker getBBox]
    foreach place $places {
      lassign $place x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        incr found
        break
      }
    }
  }
  puts "violations at the changed places after the change: $found"
}
save_stage 6_eco_vias
