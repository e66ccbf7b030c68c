# ----------------------------------------------------------------
# views.tcl: hand-off views of the routed block
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

# Each corner in a session of its own: with both loaded, the fast timing
# model takes clock-to-output delays from the slow corner
set corner $::env(VIEW_CORNER)
if {$corner ni {ss ff}} {
  error "VIEW_CORNER is '$corner', expected ss or ff"
}
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/6_final.odb
read_corners $corner
set_parasitics
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------
# The constraints' port drivers are the neighbours' and would be counted
# into every arc of the model, so the integrating level sets its own
set ::clock_tree_built 1
read_constraints $func_sdc
foreach port [all_inputs] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  # An input that drives nothing has no timing vertex to reset
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    set_input_transition 0 $port
  }
}

# The kit has one set of extraction rules, so one SPEF serves both
# corners; the slow session writes it
set spef $views_dir/$design.spef
if {$corner eq "ss"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

if {$corner ne "ss"} {
  exit
}

# ----------------------------------------------------------------
# Netlist, abstract, constraints and pin list
# ----------------------------------------------------------------
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {FILLER|DECAP|TAPCELL} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views_dir/$design.v
write_abstract_lef $views_dir/$design.lef
file copy -force $func_sdc $views_dir/func.sdc
file copy -force $::env(SHIFT_SDC) $views_dir/shift.sdc

# Pins by edge, as in the floorplan tables: east and west edges from the
# north end, north and south edges from the west end
set die  [$block getDieArea]
set dbu  [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMax] >= [$die yMax] ? "north" : "south"}]
    set position [expr {$edge in {west east} ? $y : $x}]
    lappend pins [list $edge $position [$bterm getName] $layer $x $y]
  }
}
set handle [open $views_dir/${design}_pins.txt w]
puts $handle [format "%-6s %-24s %-5s %10s %10s" edge port layer x_um y_um]
foreach edge {north east south west} {
  set order [expr {$edge in {east west} ? "-decreasing" : "-increasing"}]
  foreach pin [lsort -integer -index 1 $order [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name layer x y
    puts $handle [format "%-6s %-24s %-5s %10.3f %10.3f" $edge $name $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $handle
