# ----------------------------------------------------------------
# pin_order.tcl: every pin of the layout with its place
# ----------------------------------------------------------------
set odb_file $::env(PIN_ODB)
set pin_list $::env(PIN_LIST)
if {![file exists $odb_file]} {
  error "no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Signal pins by the edge they touch; supply pins lie inside the
# outline on the top layer
set lines [list [join {name direction type layer x_um y_um edge} \t]]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "port [$bterm getName] has no pin"
  }
  # A supply pin is listed shape by shape
  foreach bpin $bpins {
    if {$type in {POWER GROUND}} {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend lines [join [list [$bterm getName] [$bterm getIoType] $type [[$box getTechLayer] getName] \
                               [um $x] [um $y] supply] \t]
      }
      continue
    }
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } else {
      error "pin of [$bterm getName] at ([um $x], [um $y]) touches no edge"
    }
    lappend lines [join [list [$bterm getName] [$bterm getIoType] $type $layer [um $x] [um $y] $edge] \t]
  }
}

set handle [open $pin_list w]
puts $handle [join $lines \n]
close $handle
puts "pin_order: [expr {[llength $lines] - 1}] pins in $pin_list"
