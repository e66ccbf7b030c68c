# ----------------------------------------------------------------
# cts_repair.tcl: setup repair at SS with the tree in place
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl

read_db $build_dir/5_tree.odb

# One corner a session: with both loaded, the forwarded TX clocks take
# latencies from both corners and the TX ports show misses of about 290 ps
# that neither corner has alone
read_corners ss
restrict_cells
set_parasitics
set_flow_routing_layers

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure when they are read with the tree built
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_clock_wires

# ----------------------------------------------------------------
# TX output flops
# ----------------------------------------------------------------
# A TX output flop's QN also feeds its scan successor. Where the chain
# leaves the lane's column there, the hop's wire loads the lane output:
# in run T6 tx0_data[35] drove 10 fF and trailed tx_ck0 by 90 ps at SS.
# Each load of a lane flop that is not its output cell and stands over
# 10 um away is moved behind a buffer beside the flop.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set isolated 0
foreach bterm [$block getBTerms] {
  if {![regexp {^tx[01]_(data|ctrl)} [$bterm getName]]} continue
  set net  [$bterm getNet]
  set flop ""
  for {set hop 0} {$hop < 4 && $flop eq ""} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[regexp {^SDF} [[$driver getMaster] getName]]} {
      set flop $driver
    } else {
      set lane_cell $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$flop eq ""} continue
  lassign [$flop getLocation] x y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $lane_cell} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set name [string map {[ _ ] ""} [$bterm getName]]_scan_hop
  set buffer [odb::dbInst_create $block $hop_master $name]
  set hop_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $hop_net
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  incr isolated
}
connect_supplies
puts "TX output flops with a far load moved behind a buffer: $isolated"
estimate_clock_wires

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
repair_design
allow_slvt
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
connect_supplies
check_supplies
check_macros
check_constrained 5_cts
save_stage 5_cts
