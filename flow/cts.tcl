# ----------------------------------------------------------------
# cts.tcl: clock trees and SRAM clocks
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_place.odb
read_corners {ss ff}
restrict_cells
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
read_constraints $func_sdc

set block [ord::get_db_block]

# Clock wires are estimated on M5, where the trees are routed, in place
# of the platform's average of all layers
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------
# SRAM clocks off the tree
# ----------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the flops around them. Each SRAM clock pin is
# taken off, and joined after the tree to the leaf of its own clock net
# nearest to it.
set sram_clocks {}
foreach macro [find_macros] {
  set iterm [$macro findITerm clk]
  dict set sram_clocks [$macro getName] [$iterm getNet]
  $iterm disconnect
}

# The forwarded clock chains stay matched to the output flops through
# repair, but the tree must drive each chain's inverter
set forward_cells {}
foreach inst [$block getInsts] {
  if {[string match u_tx_lane*.u_clock_forward.* [$inst getName]]} {
    lappend forward_cells $inst
    $inst setDoNotTouch 0
  }
}
if {[llength $forward_cells] != 6} {
  error "expected 6 forwarded clock cells, found [llength $forward_cells]"
}

# ----------------------------------------------------------------
# Trees
# ----------------------------------------------------------------
# lclk enters at the east edge center and spans the die; rx_ck0 and
# rx_ck1 each serve a capture register by its pins, and the elastic
# buffer entries behind their clock gates. Sinks are clustered by 20
# within 40 um, and long trunks are buffered every 60 um.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 60 \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------
# From the SRAM's former net, the tree's buffers are followed down to
# the nets that drive registers, and the pin joins the one whose driver
# is nearest
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  if {![catch {$iterm getBBox} pin_box]} {
    set box $pin_box
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_nets {net} {
  set leaves  {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set sram_report {}
dict for {name net} $sram_clocks {
  set macro [$block findInst $name]
  set iterm [$macro findITerm clk]
  lassign [pin_center $iterm] x y
  set best ""
  foreach leaf [leaf_nets $net] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [pin_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$net getName] found for $name"
  }
  $iterm connect $best
  lappend sram_report [format "%-40s %-30s %6.1f um" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "SRAM clock pins on the register tree:\n[join $sram_report \n]"

foreach inst $forward_cells {
  $inst setDoNotTouch 1
}

# New tree buffers need rows
detailed_placement
check_placement -verbose
connect_supplies
check_supplies
save_stage 5_tree
