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

# Gate strength by the number of registers it drives. The leaves are
# SLVT, as is the trunk, for the insertion target at SS.
proc gate_master {count} {
  global db
  foreach {limit name} {6 ICGx2_ASAP7_75t_SL 12 ICGx3_ASAP7_75t_SL 16 ICGx4_ASAP7_75t_SL} {
    if {$count <= $limit} {
      return [$db findMaster $name]
    }
  }
  return [$db findMaster ICGx5_ASAP7_75t_SL]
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
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] $name]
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

# ----------------------------------------------------------------
# lclk trunk plan
# ----------------------------------------------------------------
# Each node halves its leaves a given number of times and stands where
# its longest wire to a child is shortest, the middle of its children's
# box. A node that falls on an SRAM is moved out over the macro edge
# that keeps its longest wire shortest, which is the side of most of its
# sinks. Moving it to its nearest leaf instead put two level-3 nodes
# west of the TAG SRAM with all their sinks east of it (run R13: 97 and
# 117 um nets, 418 ps at SS on the global route).
set macro_halo  [expr {round(2 * $dbu)}]
set macro_boxes {}
foreach macro [find_macros] {
  set box [$macro getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
                            [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
}

proc longest_wire {x y points} {
  set longest 0
  set total   0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    set longest  [expr {max($longest, $distance)}]
    set total    [expr {$total + $distance}]
  }
  return [expr {$longest + 0.01 * $total / [llength $points]}]
}

# With lead given, the wire from lead to the node counts as well
proc off_macros {x y points {lead {}}} {
  global macro_boxes core
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside ""
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      break
    }
    lassign $inside x1 y1 x2 y2
    set best ""
    foreach candidate [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
      set cost [longest_wire $cx $cy $points]
      if {$lead ne ""} {
        set cost [expr {$cost + abs([lindex $lead 0] - $cx) + abs([lindex $lead 1] - $cy)}]
      }
      if {$best eq "" || $cost < $best} {
        set best $cost
        lassign $candidate x y
      }
    }
  }
  return [list $x $y]
}

proc plan_trunk {points halvings} {
  if {![llength $halvings]} {
    return [dict create center [off_macros {*}[box_center $points] $points] sinks $points]
  }
  set children {}
  set centers {}
  foreach part [halve $points [lindex $halvings 0]] {
    if {![llength $part]} continue
    set child [plan_trunk $part [lrange $halvings 1 end]]
    lappend children $child
    lappend centers [dict get $child center]
  }
  return [dict create center [off_macros {*}[box_center $centers] $centers] children $children]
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

# The root wire runs from the east edge pin to the middle of the core,
# where the first level's buffers stand
set centers {}
foreach child [dict get $plan children] {
  lappend centers [dict get $child center]
}
dict set plan center [off_macros [expr {([$core xMin] + [$core xMax]) / 2}] \
  [expr {([$core yMin] + [$core yMax]) / 2}] $centers [iterm_center [[$block findInst lclk_clock_branch] findITerm Y]]]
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
# scan_en reaches every scan flop and clock gate (43,441 pins), and
# test_mode the clock muxes and the reset bypasses across the die. The
# constraints hold both constant in each mode, so timing repair leaves
# them alone, and each gets a tree by location here. Leaf buffers take
# at most leaf_max pins within leaf_span, and every level above takes at
# most four buffers, its span limit doubling each level. A buffer more
# than reach from its driver is fed through a repeater halfway, since
# the top of the tree spans the die: its four branches of up to 150 um
# gave 283 ps of slew at SS. The former tree, 24 loads a buffer at
# every level, drove its upper nets over up to 380 um (1,328 ps of slew
# at SS on the placement estimate, 633 ps routed).
proc test_net_tree {port leaf_max leaf_span} {
  global block db dbu
  set bterm  [$block findBTerm $port]
  set net    [$bterm getNet]
  set points [sink_points $net]
  set sinks  [llength $points]
  set span   $leaf_span
  set max    $leaf_max
  set master BUFx6f_ASAP7_75t_L
  set reach  [expr {100 * $dbu}]
  set level  0
  set count  0
  while {1} {
    set clusters [cluster $points $max $span]
    set next {}
    set index 0
    foreach cluster $clusters {
      set name   ${port}_tree_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set branch [odb::dbNet_create $block $name]
      if {$level == 0} {
        lassign [mean_center $cluster] x y
      } else {
        lassign [off_macros {*}[box_center $cluster] $cluster] x y
      }
      set far 0
      foreach point $cluster {
        lassign $point sink_x sink_y sink
        $sink disconnect
        if {$level == 0 || abs($sink_x - $x) + abs($sink_y - $y) <= $reach} {
          $sink connect $branch
          continue
        }
        set repeater [odb::dbInst_create $block [$db findMaster $master] ${name}_far$far]
        set hop_net  [odb::dbNet_create $block ${name}_far$far]
        [$repeater findITerm A] connect $branch
        [$repeater findITerm Y] connect $hop_net
        $sink connect $hop_net
        place_near $repeater {*}[off_macros [expr {($sink_x + $x) / 2}] [expr {($sink_y + $y) / 2}] \
          [list [list $x $y] [list $sink_x $sink_y]]]
        incr far
        incr count
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      place_near $buffer $x $y
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    incr count [llength $clusters]
    incr level
    if {[llength $clusters] == 1} break
    set points $next
    set max    4
    set span   [expr {2 * $span}]
    set master BUFx12f_ASAP7_75t_L
  }

  # Repeaters from the port to the top buffer, at most hop apart
  set hop  [expr {100 * $dbu}]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set px   [expr {([$box xMin] + [$box xMax]) / 2}]
  set py   [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [lindex $next 0] tx ty
  set length  [expr {abs($tx - $px) + abs($ty - $py)}]
  set repeats [expr {max(1, int(ceil(double($length) / $hop)))}]
  set driven  [lindex $next 0 2]
  for {set step [expr {$repeats - 1}]} {$step >= 0} {incr step -1} {
    set fraction [expr {double($step) / $repeats}]
    set name   ${port}_tree_${level}_$step
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
    set branch [odb::dbNet_create $block $name]
    $driven disconnect
    $driven connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    place_near $buffer {*}[off_macros [expr {round($px + $fraction * ($tx - $px))}] \
      [expr {round($py + $fraction * ($ty - $py))}] [list [list $tx $ty]]]
    set driven [$buffer findITerm A]
  }
  incr count $repeats
  puts "$port: $sinks pins behind $count buffers, $level levels and $repeats from the port"
}

# The RX storage trees clone the elastic buffers' entry gates, and each
# clone takes its gate's scan_en net, so they come before the scan_en
# tree. Built after it, they put 156 SE pins on one leaf buffer (run
# V11: 978.8 ps of slew at SS).
source [file dirname [info script]]/clock_taps.tcl

foreach lane {0 1} {
  storage_tree $lane
}

test_net_tree scan_en   24 [expr {round(40 * $dbu)}]
test_net_tree test_mode 8  [expr {round(40 * $dbu)}]

detailed_placement

foreach inst $forward_cells {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------
# lclk trunk balance
# ----------------------------------------------------------------
set_propagated_clock [get_clocks lclk]
estimate_clock_wires

proc tree_window {} {
  global lclk_register_pins
  return [format "%.1f to %.1f ps" {*}[arrival_window $lclk_register_pins]]
}

# The branches of one level still arrive apart, since the sinks are
# spread unevenly around the SRAMs. Every buffer of a level is timed at
# each size, and then takes the slowest size at which its registers
# arrive no later than the latest branch of its level at its fastest.
# Levels are sized from the top, so that each level evens out what the
# level above left, and the two lowest levels twice, since each changes
# the other's loads and slews. BUFx2 and BUFx3 give the early branches
# room to wait, and a size is refused where it leaves a slew over
# balance_slew_limit at the buffer's loads.
set balance_masters {
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
}
set balance_slew_limit 120

proc load_slew {buffer} {
  set worst 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin   [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc balance_level {buffers} {
  global db balance_masters balance_slew_limit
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
      if {$name ne [lindex $balance_masters end] && [load_slew $buffer] > $balance_slew_limit} continue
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
  }
  estimate_trunk

  # Each size was timed with the whole level at that size. The mix of
  # sizes loads the level above otherwise, so a branch that now ends
  # past the limit steps up a size, for at most three rounds.
  for {set round 0} {$round < 3} {incr round} {
    set raised 0
    foreach buffer $buffers {
      if {[lindex [arrival_window [dict get $sinks $buffer]] 1] <= $limit + 0.5} continue
      set index [lsearch $balance_masters [[$buffer getMaster] getName]]
      if {$index < [llength $balance_masters] - 1} {
        $buffer swapMaster [$db findMaster [lindex $balance_masters [expr {$index + 1}]]]
        incr raised
      }
    }
    if {!$raised} break
    estimate_trunk
  }

  set counts {}
  foreach buffer $buffers {
    dict incr counts [string map {_ASAP7_75t_SL ""} [[$buffer getMaster] getName]]
  }
  return $counts
}

# Leaf delays, from the leaf's input to its latest register, ranged from
# 19 to 59 ps with the leaves sized by load alone, which was half of the
# tree's skew. Each leaf is timed at each size and takes the slowest
# size whose delay stays within the 90th percentile of the leaves'
# fastest delays. The SRAM leaves keep their size.
set leaf_sizes {
  {BUFx4f_ASAP7_75t_SL ICGx2_ASAP7_75t_SL}
  {BUFx6f_ASAP7_75t_SL ICGx3_ASAP7_75t_SL}
  {BUFx8_ASAP7_75t_SL  ICGx4_ASAP7_75t_SL}
  {BUFx10_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  {BUFx12f_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}

proc leaf_delay {input sinks} {
  set start [get_property $input arrival_max_rise]
  return [expr {[lindex [arrival_window $sinks] 1] - $start}]
}

proc balance_leaves {leaves} {
  global db leaf_sizes
  set delays {}
  foreach leaf $leaves {
    set input [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
    dict set inputs $leaf [sta::find_pin [$leaf getName]/$input]
    dict set sinks $leaf [register_pins [[$leaf findITerm [expr {$input eq "CLK" ? "GCLK" : "Y"}]] getNet]]
    dict set kinds $leaf [expr {$input eq "CLK"}]
  }
  foreach size $leaf_sizes {
    foreach leaf $leaves {
      $leaf swapMaster [$db findMaster [lindex $size [dict get $kinds $leaf]]]
    }
    estimate_trunk
    foreach leaf $leaves {
      dict set delays $leaf [lindex $size [dict get $kinds $leaf]] \
        [leaf_delay [dict get $inputs $leaf] [dict get $sinks $leaf]]
    }
  }

  set fastest {}
  foreach leaf $leaves {
    lappend fastest [tcl::mathfunc::min {*}[dict values [dict get $delays $leaf]]]
  }
  set fastest [lsort -real $fastest]
  set limit [lindex $fastest [expr {int(0.9 * ([llength $fastest] - 1))}]]

  set counts {}
  foreach leaf $leaves {
    set best ""
    dict for {name delay} [dict get $delays $leaf] {
      if {$delay > $limit + 0.01} continue
      if {$best eq "" || $delay > $best_delay} {
        set best $name
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      set best [lindex [lsort -real -stride 2 -index 1 [dict get $delays $leaf]] 0]
    }
    $leaf swapMaster [$db findMaster $best]
    dict incr counts [string map {_ASAP7_75t_SL ""} $best]
  }
  estimate_trunk
  return [list $limit $counts]
}

set lclk_register_pins [register_pins [$block findNet lclk_clock_branch]]
puts "lclk trunk balance: [llength $lclk_register_pins] register clock pins, [tree_window] at SS before"

set leaves {}
foreach buffer $lowest_buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set leaf [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[string match lclk_leaf* [$leaf getName]] || [string match ICG* [[$leaf getMaster] getName]]} {
      lappend leaves $leaf
    }
  }
}
set start [clock seconds]
lassign [balance_leaves $leaves] limit counts
puts [format "lclk leaves sized to %.1f ps: %s, %s at SS (%d s)" $limit $counts [tree_window] \
  [expr {[clock seconds] - $start}]]

# A level's sizes are kept only where they lower the latest arrival
# plus the skew: the sizes were timed a level at a time, and the mix can
# come out worse (run T12: level 3 took the skew from 43.7 to 67.8 ps)
proc tree_cost {} {
  global lclk_register_pins
  lassign [arrival_window $lclk_register_pins] early late
  return [expr {2 * $late - $early}]
}

# Levels 1 and 2 keep their BUFx12f: sized down to hold early branches
# back, they lost most of their speed on the routed wire (run R14: the
# slew at level 3 went from 78 to 179 ps and the latest register to
# 403.9 ps at SS), so only the lower levels are balanced
foreach level {3 4 3 4} {
  set start   [clock seconds]
  set buffers [dict get $trunk_buffers $level]
  set before  {}
  foreach buffer $buffers {
    lappend before [$buffer getMaster]
  }
  set cost   [tree_cost]
  set counts [balance_level $buffers]
  if {[tree_cost] > $cost + 0.5} {
    foreach buffer $buffers master $before {
      $buffer swapMaster $master
    }
    estimate_trunk
    set counts "sizes not kept"
  }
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

# The balance above reads arrivals that ran about 30 ps early against a
# new estimate of every net (run T13), evenly over the tree. This line
# gives the stage's figure.
estimate_clock_wires
puts "lclk tree after legalization: [tree_window] at SS"

# ----------------------------------------------------------------
# Scan clock legs
# ----------------------------------------------------------------
# In shift, scan_ck reaches every register through the three clock
# muxes. The RX trees are shallower than lclk's, so the RX registers took
# scan_ck 46 to 96 ps before the lclk registers on average (tree of
# commit 54a4353 on the placement of run P16, SS and FF), and every
# RX-to-lclk path needed hold buffers in shift. Each RX mux's scan input therefore gets a chain
# of buffers beside the mux, which func mode never sees. The chain is
# built long, timed as in shift (scan_en free, as the hold stage has
# it), and cut at the stage where the RX domain's mean arrival comes
# closest to lclk's at both corners: late arrivals give SS and early
# ones FF.
set leg_master [$db findMaster BUFx2_ASAP7_75t_L]
set leg_cells  12

set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_ck -period 10000 [get_ports scan_ck]
set_propagated_clock [get_clocks scan_ck]
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_ck [get_ports scan_en]

proc mean_arrival {pins key} {
  set total 0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_$key]}]
  }
  return [expr {$total / [llength $pins]}]
}

set domains {}
foreach {domain mux} {lclk u_lclk_mux rx_ck0 u_rx_ck0_mux rx_ck1 u_rx_ck1_mux} {
  dict set domains $domain [register_pins [[[$block findInst $mux.u_mux] findITerm Y] getNet]]
}

foreach lane {0 1} {
  set input [[$block findInst u_rx_ck${lane}_mux.u_mux] findITerm B1]
  lassign [iterm_center $input] x y
  set stages [list [$input getNet]]
  set starts {}
  for {set index 0} {$index < $leg_cells} {incr index} {
    set name   rx${lane}_scan_leg$index
    set buffer [odb::dbInst_create $block $leg_master $name]
    set net    [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect [lindex $stages end]
    [$buffer findITerm Y] connect $net
    place_near $buffer [expr {$x - ($index + 1) * [$leg_master getWidth]}] $y
    lappend stages $net
    lappend starts [sta::find_pin $name/A]
  }
  $input disconnect
  $input connect [lindex $stages end]
  lappend starts [sta::find_pin u_rx_ck${lane}_mux.u_mux/B1]
  dict set legs $lane [list $input $stages $starts]
}

# New nets have no parasitics, and the edited scan_ck net keeps its
# former estimate until it is estimated again
estimate_clock_wires

set offsets {}
foreach key {max_rise min_rise} {
  dict set offsets lclk $key [mean_arrival [dict get $domains lclk] $key]
}
foreach lane {0 1} {
  lassign [dict get $legs $lane] input stages starts
  foreach key {max_rise min_rise} {
    dict set offsets rx_ck$lane $key [mean_arrival [dict get $domains rx_ck$lane] $key]
  }
  set best ""
  for {set cut 0} {$cut <= $leg_cells} {incr cut} {
    set worst 0
    foreach key {max_rise min_rise} {
      set removed [expr {[get_property [lindex $starts end] arrival_$key] -
                         [get_property [lindex $starts $cut] arrival_$key]}]
      set offset  [expr {[dict get $offsets rx_ck$lane $key] - $removed - [dict get $offsets lclk $key]}]
      set worst   [expr {max($worst, abs($offset))}]
    }
    if {$best eq "" || $worst < $best} {
      set best $worst
      set keep $cut
    }
  }
  $input disconnect
  $input connect [lindex $stages $keep]
  for {set index $keep} {$index < $leg_cells} {incr index} {
    odb::dbInst_destroy [$block findInst rx${lane}_scan_leg$index]
    odb::dbNet_destroy [lindex $stages [expr {$index + 1}]]
  }
  dict set kept $lane $keep
}

# The global connection passes over cells marked dont_touch, so the leg
# buffers are marked after it
connect_supplies
foreach lane {0 1} {
  for {set index 0} {$index < [dict get $kept $lane]} {incr index} {
    [$block findInst rx${lane}_scan_leg$index] setDoNotTouch 1
  }
}

estimate_clock_wires
foreach lane {0 1} {
  set late  [expr {[mean_arrival [dict get $domains rx_ck$lane] max_rise] - [dict get $offsets lclk max_rise]}]
  set early [expr {[mean_arrival [dict get $domains rx_ck$lane] min_rise] - [dict get $offsets lclk min_rise]}]
  puts [format "rx_ck%d scan leg: %d buffers, mean arrival in shift %+.1f ps from lclk's at SS, %+.1f at FF" \
    $lane [dict get $kept $lane] $late $early]
}

detailed_placement
check_placement -verbose
connect_supplies
check_supplies
save_stage 5_tree
