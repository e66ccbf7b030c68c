# ----------------------------------------------------------------
# place.tcl: lane cells, global placement and repair
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_pdn.odb
read_corners {ss ff}
restrict_cells
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
read_constraints $func_sdc
check_constrained 4_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------
# Clock inputs and the ports under case analysis are left out by the tool
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# global_connect skips dont_touch cells, so the port buffers get their
# supplies before the forwarded clock chains are marked
connect_supplies

# ----------------------------------------------------------------
# Lane cells at the east pins
# ----------------------------------------------------------------
# The TX output flops, their output inverters and port buffers, each
# forwarded clock chain, and the RX capture flops with their port buffers
# are found from the tx*/rx* ports, placed in the rows nearest their pin
# against the east edge, and fixed
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {$io eq "output" && [$iterm isOutputSignal]} {
      lappend found $iterm
    } elseif {$io eq "input" && [$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# From an output port back to its register, or to the shared lane clock
proc chain_to_output {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1} break
    set inst [lindex $drivers 0]
    lappend cells $inst
    if {[is_register $inst]} break
    set inputs [signal_iterms $inst input]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL" || [load_count $net] != 1} break
  }
  return $cells
}

# From an input port forward to the registers that capture it, through at
# most two gates (the port buffer and a synchronous reset)
proc chain_from_input {bterm} {
  set cells {}
  set nets [list [list [$bterm getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst in $cells} continue
      if {![is_register $inst] && $depth == 2} continue
      lappend cells $inst
      if {[is_register $inst]} continue
      set outputs [signal_iterms $inst output]
      if {[llength $outputs] == 1} {
        lappend nets [list [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $cells
}

proc pin_center_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(tx[01]_|tx_ck[01]$)} $name]} {
    set cells [chain_to_output $bterm]
  } elseif {[regexp {^rx[01]_} $name]} {
    set cells [chain_from_input $bterm]
  } else {
    continue
  }
  if {![llength $cells] || (![string match tx_ck* $name] && ![is_register [lindex $cells end]])} {
    lappend unregistered $name
    continue
  }
  lappend chains [list [pin_center_y $bterm] $cells]
}

# Lane bits that the logic leaves constant or unread have no register
if {[llength $unregistered]} {
  puts "lane ports without a register, left to the placer: $unregistered"
}

# Rows that reach the east edge of the core, with the tap cells in them
set core      [$block getCoreArea]
set east_edge [$core xMax]
set reach     [expr {round(40 * $dbu)}]
set rows      {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] != $east_edge} continue
  dict set rows [$box yMin] [dict create \
    cursor $east_edge height [$box dy] orient [$row getOrient] \
    origin [$box xMin] site [[$row getSite] getWidth] taken {}]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $east_edge - $reach || ![dict exists $rows [$box yMin]]} continue
  dict with rows [$box yMin] {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

# Rightmost free start for a run of the given width, left of the cursor
proc find_slot {row width} {
  set x [expr {[dict get $row cursor] - $width}]
  set site [dict get $row site]
  set origin [dict get $row origin]
  set moved 1
  while {$moved} {
    set x [expr {$origin + $site * int(floor(double($x - $origin) / $site))}]
    set moved 0
    foreach span [dict get $row taken] {
      lassign $span left right
      if {$x < $right && $left < $x + $width} {
        set x [expr {$left - $width}]
        set moved 1
      }
    }
  }
  return $x
}

set row_ys [lsort -integer [dict keys $rows]]
set fixed  0
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain pin_y cells
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best_cost ""
  foreach y $row_ys {
    set row_center [expr {$y + [dict get $rows $y height] / 2}]
    set distance [expr {abs($row_center - $pin_y)}]
    if {$distance > 20 * [dict get $rows $y height]} continue
    set x [find_slot [dict get $rows $y] $width]
    set cost [expr {$distance + ($east_edge - $x)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_y $y
      set best_x $x
    }
  }
  if {$best_cost eq ""} {
    error "no room at the east edge for [[lindex $cells 0] getName]"
  }

  # The cell nearest the port goes nearest the edge
  set x [expr {$best_x + $width}]
  foreach inst $cells {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setOrient [dict get $rows $best_y orient]
    $inst setLocation $x $best_y
    $inst setPlacementStatus FIRM
    incr fixed
  }
  dict set rows $best_y cursor $best_x
}
puts "lane cells fixed at the east pins: $fixed"

# The forwarded clock chains are matched to the output flops, so repair
# leaves them as they are. The lane registers stay open to repair, which
# may buffer their inputs or size them.
foreach lane {0 1} {
  foreach inst [chain_to_output [$block findBTerm tx_ck$lane]] {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------
# Not timing driven: at this size its virtual rebuffering ran for over
# half an hour without finishing a pass
set density $::env(PLACE_DENSITY)
global_placement -routability_driven -density $density

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------
# Stitched by location now that every flop has its place
source [file dirname [info script]]/scan_chains.tcl

# Continuous integration stops here, legalized without repair so that the
# floorplan check sees cells in rows, with the same checks as the full stage
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  foreach chain $chains {
    foreach inst [lindex $chain 1] {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach chain $chains {
    foreach inst [lindex $chain 1] {
      $inst setPlacementStatus FIRM
    }
  }
  check_placement -verbose
  connect_supplies
  check_supplies
  check_macros
  check_constrained 4_global
  save_stage 4_global
  exit
}

# The placement before repair, so that a change of repair can start here
save_stage 4_place_global

# ----------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------
# Nets of many loads get buffer trees by location before the resizer's
# repair, which would string their loads along one line of buffers
source [file dirname [info script]]/buffer_trees.tcl
high_fanout_trees 64 16

estimate_parasitics -placement
repair_design

# SLVT only where a path needs it
allow_slvt
repair_timing -setup -repair_tns 100

# A lane cell that repair has sized may overlap its neighbor, so the
# lane cells are legalized with the rest and fixed again
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
connect_supplies
check_supplies
check_macros
check_constrained 4_place
save_stage 4_place
