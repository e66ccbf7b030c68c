# ----------------------------------------------------------------
# grid_share.tcl: static drop by layer group of the grid
# ----------------------------------------------------------------
# Solves the static drop of one supply net on a placed or routed
# database, first with every layer's resistance, then with one group of
# layers at a negligible resistance at a time. The drop that a group
# removes is its share. Cell power is spread over the standard cells by
# area, and each SRAM draws the specification's figure plus
# GRID_MACRO_EXTRA_MW, so that the sign-off run's SRAM power can be
# matched. The figures are estimates for diagnosis, not a sign-off.
set odb_file    $::env(GRID_ODB)
set report_file $::env(GRID_REPORT)
set net_name    [expr {[info exists ::env(GRID_NET)] ? $::env(GRID_NET) : "VSS"}]
set cell_mw     [expr {[info exists ::env(GRID_CELL_MW)] ? $::env(GRID_CELL_MW) : 86.6}]
set extra_mw    [expr {[info exists ::env(GRID_MACRO_EXTRA_MW)] ? $::env(GRID_MACRO_EXTRA_MW) : 0.0}]
set supply      0.7

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------
# Sheet resistance of each metal in ohm a square, and of one cut of
# each via layer in ohm, from the kit's extraction rules
set resistance {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
  M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.380  V6 8.2
  M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401
}
set groups {
  all       {}
  rails     {M1 M2}
  low_vias  {V1 V2 V3 V4}
  straps_m5 {M5}
  stacks    {V5 M6 V6 M7 V7}
  mesh      {M8 V8 M9}
}

# ----------------------------------------------------------------
# Power
# ----------------------------------------------------------------
set macro_mw {fakeram_256x128 6.0 fakeram7_2048x39 8.0 fakeram7_128x64 3.0}
set cells {}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $macro_mw $name]} {
    lappend macros $inst
  } elseif {![string match FILLER* [$inst getName]] && ![string match *TAP* $name] && ![string match *DECAP* $name]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {![llength $macros] || $cell_area == 0} {
  error "grid_share: $odb_file holds no placed SRAM or cell"
}
set scene [sta::cmd_scene]
foreach inst $macros {
  set watts [expr {([dict get $macro_mw [[$inst getMaster] getName]] + $extra_mw) * 1e-3}]
  psm::set_inst_power $inst $scene $watts
}
foreach inst $cells {
  set master [$inst getMaster]
  psm::set_inst_power $inst $scene [expr {$cell_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# ----------------------------------------------------------------
# Solve each case
# ----------------------------------------------------------------
set voltage_file [file rootname $report_file].csv
set report [open $report_file w]
puts $report "database $odb_file, net $net_name, cells $cell_mw mW by area, SRAMs the specification's figure + $extra_mw mW"
puts $report [format "%-10s %10s %8s  %s" case "worst mV" "worst %" "worst at"]
foreach {case group} $groups {
  dict for {layer ohms} $resistance {
    [$tech findLayer $layer] setResistance [expr {$layer in $group ? 1e-5 : $ohms}]
  }
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file
  set handle [open $voltage_file]
  gets $handle
  set worst -1
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $handle
  if {$worst < 0} {
    error "grid_share: no voltage in $voltage_file"
  }
  puts $report [format "%-10s %10.2f %8.3f  %s" $case [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $where]
}
close $report
file delete $voltage_file
