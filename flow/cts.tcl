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
# Clock muxes and lane branches
# ----------------------------------------------------------------
# Each clock mux is moved beside its clock pin, and the registers at the
# lane pins get branches of their own: a clock buffer in the middle of
# each lane's pin group drives the TX output flops with the forwarded
# clock's inverter, or the RX capture register. The tree builder then
# balances each lane within its own branch, and the RX capture clock does
# not wait for the elastic buffer's tree.
set db   [ord::get_db]
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]

proc pin_y {port} {
  global block
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc at_east_edge {inst y} {
  global core dbu row_height
  set x [expr {[$core xMax] - round(4 * $dbu) - [[$inst getMaster] getWidth]}]
  set y [expr {[$core yMin] + $row_height * round(double($y - [$core yMin]) / $row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach {mux port} {u_lclk_mux lclk u_rx_ck0_mux rx_ck0 u_rx_ck1_mux rx_ck1} {
  foreach cell {u_mux u_select_inv} {
    at_east_edge [$block findInst $mux.$cell] [pin_y $port]
  }
}

proc add_branch {name iterms y} {
  global block db
  set net    [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] $name]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} {
      error "$name: [[$iterm getInst] getName] is not clocked by [$net getName]"
    }
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  at_east_edge $buffer $y
  puts "$name drives [llength $iterms] clock pins"
}

# Registers that capture an RX port, through at most two gates
proc capture_registers {lane} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match rx${lane}_* [$bterm getName]]} continue
    set nets [list [list [$bterm getNet] 0]]
    while {[llength $nets]} {
      lassign [lindex $nets 0] net depth
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          dict set found $inst 1
        } elseif {$depth < 2} {
          set output [[$inst getMaster] findMTerm Y]
          if {$output ne "NULL"} {
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

foreach lane {0 1} {
  set clocks {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match tx${lane}_data* $name] && ![string match tx${lane}_ctrl* $name]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lappend clocks [$inst findITerm CLK]
  }
  if {[llength $clocks] != 264} {
    error "TX lane $lane: [llength $clocks] output flops found, 264 expected"
  }
  lappend clocks [[$block findInst u_tx_lane${lane}.u_clock_forward.u_invert] findITerm A]
  add_branch tx${lane}_clock_branch $clocks [pin_y tx_ck$lane]

  set clocks {}
  foreach inst [capture_registers $lane] {
    lappend clocks [$inst findITerm CLK]
  }
  if {[llength $clocks] != 264} {
    error "RX lane $lane: [llength $clocks] capture flops found, 264 expected"
  }
  add_branch rx${lane}_clock_branch $clocks [pin_y rx_ck$lane]

  # The rest of the lane clock, the elastic buffer's gates and pointers,
  # hangs on a second branch, so that the weak mux drives two buffers
  set root [[[$block findInst u_rx_ck${lane}_mux.u_mux] findITerm Y] getNet]
  set clocks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "rx${lane}_clock_branch"} {
      lappend clocks $iterm
    }
  }
  add_branch rx${lane}_storage_clock_branch $clocks [pin_y rx_ck$lane]
}

detailed_placement

# ----------------------------------------------------------------
# Trees
# ----------------------------------------------------------------
# lclk enters at the east edge center and spans the die; rx_ck0 and
# rx_ck1 each serve a capture register by its pins, and the elastic
# buffer entries behind their clock gates. Sinks are clustered by 20
# within 40 um, and long trunks are buffered every 60 um.
# The RX clock muxes drive their lane's capture branch and the eight
# entry gates of its elastic buffer directly, so those nets get no tree
# of their own and the capture clock passes two fewer buffers. Every other
# clock net is listed, the gated ones included.
set tree_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in {rx_clk0 rx_clk1}} continue
  set tree 0
  if {$name eq "clk" || [string match *_clock_branch $name]} {
    set tree 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set tree 1
    }
  }
  if {$tree} {
    lappend tree_nets $name
  }
}
puts "clock nets given trees: [llength $tree_nets]"

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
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
