# ----------------------------------------------------------------
# cts.tcl: clock trees and SRAM clocks
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl

read_db $build_dir/4_place.odb
read_corners {ss ff}
restrict_cells
set_parasitics
set_flow_routing_layers
read_constraints $func_sdc

set block [ord::get_db_block]

# Clock wires are estimated on their own layers, in place of the
# platform's average of all layers
set_wire_rc -clock -layer $clock_leaf_layer

# ----------------------------------------------------------------
# SRAM clocks off the tree
# ----------------------------------------------------------------
# Each SRAM clock pin is taken off here and given a tap of its own on
# the trunk once the trunk is built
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
source [file dirname [info script]]/buffer_trees.tcl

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

# Splits a list of {x y item} in two at the median of its longer side
# until no part holds more than max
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

# The registers at each lane's pins get a tree of two levels by hand: the
# lane's branch buffer drives one leaf buffer for each cluster of at most
# 24 clock pins, placed in the middle of the cluster. A tree from the
# builder took three levels below the branch (run T2: 208.7 ps at SS to
# the RX capture register).
proc branch_leaves {branch_name} {
  global block db
  set branch [$block findNet $branch_name]
  set prefix [string map {_clock_branch _leaf} $branch_name]
  set points {}
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [concat [iterm_center $iterm] $iterm]
    }
  }
  set index 0
  foreach cluster [bisect $points 24] {
    set name $prefix$index
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach point $cluster {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      set sink [lindex $point 2]
      $sink disconnect
      $sink connect $net
    }
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    place_near $buffer [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    incr index
  }
  puts "$branch_name drives $index leaf buffers"
}

# lclk: the clock mux drives one root buffer beside it, which drives the
# tree. Without it, the mux drove the wire to the tree's first buffer in
# the middle of the die, and its output arrived 150 ps after the port.
set clocks {}
foreach iterm [[[[$block findInst u_lclk_mux.u_mux] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clocks $iterm
  }
}
add_branch lclk_clock_branch $clocks [pin_y lclk]
[$block findInst lclk_clock_branch] swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]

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
  branch_leaves tx${lane}_clock_branch

  set clocks {}
  foreach inst [capture_registers $lane] {
    lappend clocks [$inst findITerm CLK]
  }
  if {[llength $clocks] != 264} {
    error "RX lane $lane: [llength $clocks] capture flops found, 264 expected"
  }
  add_branch rx${lane}_clock_branch $clocks [pin_y rx_ck$lane]
  branch_leaves rx${lane}_clock_branch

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

# ----------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------
# The lclk leaves and trunk split their sinks where the sinks leave a
# gap, such as beside an SRAM, rather than at the median alone: a median
# cut put the sinks of one leaf on both sides of the tag SRAM, 80 um apart
proc mean_center {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc box_center {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
               [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# Width plus height of the points' box
proc span {points} {
  lassign [lindex $points 0] x1 y1
  set x2 $x1
  set y2 $y1
  foreach point $points {
    lassign $point x y
    set x1 [expr {min($x1, $x)}]
    set x2 [expr {max($x2, $x)}]
    set y1 [expr {min($y1, $y)}]
    set y2 [expr {max($y2, $y)}]
  }
  return [expr {$x2 - $x1 + $y2 - $y1}]
}

# Splits points in two across x or y, with 35 to 65 percent of them on
# each side, where the two parts' spans add up least. A small charge for
# the distance from the median keeps even spreads split at the median.
proc split_compact {points} {
  set count [llength $points]
  set first [expr {max(1, int(0.35 * $count))}]
  set last  [expr {min($count - 1, int(ceil(0.65 * $count)))}]
  set charge [expr {0.1 * [span $points] / $count}]
  set best ""
  foreach index {0 1} {
    set sorted [lsort -integer -index $index $points]
    set other  [expr {1 - $index}]
    set low_spans {}
    set value [lindex $sorted 0 $other]
    set low  $value
    set high $value
    foreach point $sorted {
      set value [lindex $point $other]
      set low  [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
      lappend low_spans [expr {$high - $low}]
    }
    set high_spans {}
    set value [lindex $sorted end $other]
    set low  $value
    set high $value
    foreach point [lreverse $sorted] {
      set value [lindex $point $other]
      set low  [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
      lappend high_spans [expr {$high - $low}]
    }
    set high_spans [lreverse $high_spans]
    for {set cut $first} {$cut <= $last} {incr cut} {
      set size [expr {[lindex $sorted [expr {$cut - 1}] $index] - [lindex $sorted 0 $index] +
                      [lindex $low_spans [expr {$cut - 1}]] +
                      [lindex $sorted end $index] - [lindex $sorted $cut $index] +
                      [lindex $high_spans $cut] +
                      $charge * abs(2 * $cut - $count)}]
      if {$best eq "" || $size < $best} {
        set best  $size
        set parts [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
      }
    }
  }
  return $parts
}

# Splits points until each part holds at most max and spans at most
# max_span
proc cluster {points max max_span} {
  if {[llength $points] <= 1 ||
      ([llength $points] <= $max && [span $points] <= $max_span)} {
    return [list $points]
  }
  lassign [split_compact $points] low high
  return [concat [cluster $low $max $max_span] [cluster $high $max $max_span]]
}

proc halve {points depth} {
  if {$depth == 0 || [llength $points] < 2} {
    return [list $points]
  }
  lassign [split_compact $points] low high
  incr depth -1
  return [concat [halve $low $depth] [halve $high $depth]]
}

proc nearest {points x y} {
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best   $distance
      set center [lrange $point 0 1]
    }
  }
  return $center
}

# ----------------------------------------------------------------
# Clock gates at the leaves
# ----------------------------------------------------------------
# Each gate of lclk drives registers spread over much of the die (up to
# 4,096 behind one gate), and a tree below each gate cannot be balanced
# against the free registers (run T1: 287 ps of skew). Each gate is
# therefore cloned, one copy for each cluster of at most gate_cluster of
# its registers within leaf_span (width plus height), and the copy is
# placed in the middle of its cluster. Without the span limit, some
# copies drove registers 60 um apart, and their last register was 19 ps
# behind the gate.
# Every copy has the gate's own enable and test enable, so each register
# is gated exactly as before; the gates are then leaves of the lclk tree,
# alongside the leaf buffers of the free registers, and drive their
# registers without a tree of their own.
set gate_cluster 20
set leaf_span    [expr {round(24 * $dbu)}]

# Gate strength by the number of registers it drives
proc gate_master {count} {
  global db
  foreach {limit name} {6 ICGx2_ASAP7_75t_L 12 ICGx3_ASAP7_75t_L 16 ICGx4_ASAP7_75t_L} {
    if {$count <= $limit} {
      return [$db findMaster $name]
    }
  }
  return [$db findMaster ICGx5_ASAP7_75t_L]
}

set lclk_root [$block findNet lclk_clock_branch]
set gate_groups {}
set gate_count 0
foreach iterm [$lclk_root getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  foreach sink [$gated getITerms] {
    if {![$sink isInputSignal]} continue
    lappend points [concat [iterm_center $sink] $sink]
  }
  set clusters [cluster $points $gate_cluster $leaf_span]
  set nets [list $gated]
  set index 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach point $cluster {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster [gate_master [llength $cluster]]
    } else {
      set name "[$gate getName]_leaf$index"
      set copy [odb::dbInst_create $block [gate_master [llength $cluster]] $name]
      set net  [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach point $cluster {
        set sink [lindex $point 2]
        $sink disconnect
        $sink connect $net
      }
      lappend nets $net
    }
    place_near $copy $x $y
    incr index
    incr gate_count
  }
  dict set gate_groups [$gated getName] $nets
}
puts "lclk clock gates: [dict size $gate_groups] cloned into $gate_count leaf gates"
set leaf_gate_nets {}
foreach net [concat {*}[dict values $gate_groups]] {
  dict set leaf_gate_nets [$net getName] 1
}

# ----------------------------------------------------------------
# lclk leaves and trunk
# ----------------------------------------------------------------
# Every lclk register is driven by a leaf: a leaf gate, a leaf buffer of
# the free registers, or a TX lane's leaf buffer. The trunk from the root
# buffer to the leaves is built here rather than by the tree builder,
# which gave the leaf gates a shallower tree than the free registers and
# took seven levels (run T4: 128.6 ps of skew, 485.2 ps at SS).
# Halving gives each leaf buffer between half of leaf_cluster and all of
# it, about 25 free registers here
set leaf_cluster 40

set leaf_drivers {}
set registers {}
set lane_branches {}
foreach iterm [$lclk_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers [concat [iterm_center $iterm] $iterm]
  } elseif {[regexp {^tx[01]_clock_branch$} [$inst getName]]} {
    lappend lane_branches $iterm
  } else {
    lappend leaf_drivers [concat [iterm_center $iterm] $iterm]
  }
}

# Free register leaves
set index 0
foreach cluster [cluster $registers $leaf_cluster $leaf_span] {
  set name   lclk_leaf$index
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach point $cluster {
    set sink [lindex $point 2]
    $sink disconnect
    $sink connect $net
  }
  [$buffer findITerm A] connect $lclk_root
  [$buffer findITerm Y] connect $net
  lassign [mean_center $cluster] x y
  place_near $buffer $x $y
  lappend leaf_drivers [list $x $y [$buffer findITerm A]]
  incr index
}
puts "lclk: [llength $registers] free registers behind $index leaf buffers,\
  [llength $leaf_drivers] leaves in all"

# The trunk is planned top down: each node halves its leaves a given
# number of times, and stands at the middle of its children's box, moved
# to the nearest of its own leaves to keep it off the SRAMs
proc plan_trunk {points halvings} {
  if {![llength $halvings]} {
    return [dict create center [nearest $points {*}[box_center $points]] sinks $points]
  }
  set children {}
  set centers {}
  foreach part [halve $points [lindex $halvings 0]] {
    if {![llength $part]} continue
    set child [plan_trunk $part [lrange $halvings 1 end]]
    lappend children $child
    lappend centers [dict get $child center]
  }
  return [dict create center [nearest $points {*}[box_center $centers]] children $children]
}

# A buffer at "parent" stands at its parent's node and drives one wire to
# its own node; at "own" it stands at its own node and its parent's wire
# branches to it. A level without a buffer ("-") hands its driver's net
# to its children.
proc build_trunk {node level driver_net parent_center name} {
  global block db trunk_levels lowest_buffers trunk_buffers
  lassign [lindex $trunk_levels $level] master place
  set center [dict get $node center]
  if {$master eq "-"} {
    set net $driver_net
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    dict lappend trunk_buffers $level $buffer
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    if {$place eq "parent"} {
      place_near $buffer {*}$parent_center
    } else {
      place_near $buffer {*}$center
    }
  }
  if {[dict exists $node sinks]} {
    foreach point [dict get $node sinks] {
      set sink [lindex $point 2]
      $sink disconnect
      $sink connect $net
    }
    lappend lowest_buffers $buffer
    return
  }
  set index 0
  foreach child [dict get $node children] {
    build_trunk $child [expr {$level + 1}] $net $center ${name}_$index
    incr index
  }
}

# Trunk levels from the top: buffer, where it stands, and the halvings
# below it. The first level has no buffer of its own, so the root
# buffer's wire ends at the four buffers of the second in the middle of
# the die. The trunk is SLVT because, balanced in LVT on M6 and M7, its
# latest register still came to about 380 ps at SS.
set trunk_levels {
  {-                    own    2}
  {BUFx12f_ASAP7_75t_SL parent 2}
  {BUFx12f_ASAP7_75t_SL parent 2}
  {BUFx12f_ASAP7_75t_SL parent 2}
  {BUFx12f_ASAP7_75t_SL own    -}
}
set halvings {}
foreach level [lrange $trunk_levels 0 end-1] {
  lappend halvings [lindex $level 2]
}
set lowest_buffers {}
set trunk_buffers {}
set plan [plan_trunk $leaf_drivers $halvings]
build_trunk $plan 0 $lclk_root {} lclk_trunk
puts "lclk trunk: [llength $trunk_levels] levels, [llength $lowest_buffers] lowest buffers"

# Each TX lane branch has a leaf level of its own, so it takes the place
# of a lowest trunk buffer: it joins the net that drives the lowest
# buffer nearest to it
foreach iterm $lane_branches {
  lassign [iterm_center $iterm] x y
  set best ""
  foreach buffer $lowest_buffers {
    lassign [iterm_center [$buffer findITerm A]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set net [[$best findITerm A] getNet]
  $iterm disconnect
  $iterm connect $net
  puts "[[$iterm getInst] getName] joins [$net getName]"
}

# ----------------------------------------------------------------
# Scan enable and test mode trees
# ----------------------------------------------------------------
# scan_en reaches every scan flop and clock gate (42,031 pins). The
# constraints hold it constant in each mode, so timing repair leaves the
# net alone, and the global router stalled on it. It gets a buffer tree
# here, built bottom up: each cluster of at most 24 pins gets a buffer in
# its middle, and so on up to one buffer beside the port.
fanout_tree scan_en 24
# test_mode, also held constant in each mode, reaches the clock muxes and
# the reset bypasses across the die; its slew at the clock muxes was
# 1.26 ns unbuffered
fanout_tree test_mode 8

detailed_placement

# ----------------------------------------------------------------
# RX storage trees
# ----------------------------------------------------------------
source [file dirname [info script]]/clock_taps.tcl

foreach lane {0 1} {
  storage_tree $lane
}

foreach inst $forward_cells {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------
# lclk trunk balance
# ----------------------------------------------------------------
set_propagated_clock [get_clocks lclk]
estimate_clock_wires

proc register_pins {net} {
  set pins    {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc arrival_window {pins} {
  set early ""
  set late  ""
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$early eq "" || $value < $early} {
      set early $value
    }
    if {$late eq "" || $value > $late} {
      set late $value
    }
  }
  return [list $early $late]
}

proc tree_window {} {
  global lclk_register_pins
  return [format "%.1f to %.1f ps" {*}[arrival_window $lclk_register_pins]]
}

# The nodes stand at uneven distances around the SRAMs, so the branches
# of one level arrive up to 70 ps apart. Every buffer of the two lowest
# levels is timed at each size, and then takes the slowest size at which
# its registers arrive no later than the latest branch of its level at
# its fastest.
set balance_masters {
  BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL
}

proc balance_level {buffers} {
  global db balance_masters
  set sinks {}
  foreach buffer $buffers {
    dict set sinks $buffer [register_pins [[$buffer findITerm Y] getNet]]
  }
  set windows {}
  foreach name $balance_masters {
    set master [$db findMaster $name]
    foreach buffer $buffers {
      $buffer swapMaster $master
    }
    estimate_trunk
    foreach buffer $buffers {
      dict set windows $buffer $name [arrival_window [dict get $sinks $buffer]]
    }
  }

  set limit ""
  foreach buffer $buffers {
    set fastest ""
    foreach window [dict values [dict get $windows $buffer]] {
      set late [lindex $window 1]
      if {$fastest eq "" || $late < $fastest} {
        set fastest $late
      }
    }
    if {$limit eq "" || $fastest > $limit} {
      set limit $fastest
    }
  }

  set counts {}
  foreach buffer $buffers {
    set best ""
    dict for {name window} [dict get $windows $buffer] {
      lassign $window early late
      if {$late > $limit + 0.01} continue
      if {$best eq "" || $early > $best_early} {
        set best $name
        set best_early $early
      }
    }
    $buffer swapMaster [$db findMaster $best]
    dict incr counts [string map {_ASAP7_75t_SL ""} $best]
  }
  estimate_trunk
  return $counts
}

set lclk_register_pins [register_pins [$block findNet lclk_clock_branch]]
puts "lclk trunk balance: [llength $lclk_register_pins] register clock pins, [tree_window] at SS before"
foreach level {3 4} {
  set start [clock seconds]
  set counts [balance_level [dict get $trunk_buffers $level]]
  puts "lclk trunk level $level sized: $counts, [tree_window] at SS\
    ([expr {[clock seconds] - $start}] s)"
}

# ----------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------
dict for {name net} $sram_clocks {
  tap_sram [$block findInst $name] $net
}

# New tree buffers need rows
detailed_placement
check_placement -verbose
connect_supplies
check_supplies
save_stage 5_tree
