# ----------------------------------------------------------------
# clock_taps.tcl: RX storage trees and SRAM clock taps
# ----------------------------------------------------------------
# Sourced by the clock tree stage after the lane branches are built.

# ----------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------
# Splits points {x y ...} at the median of their longer side until each
# part holds at most max points within max_span (width plus height)
proc compact_clusters {points max max_span} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= 1 || ([llength $points] <= $max && $width + $height <= $max_span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [compact_clusters [lrange $sorted 0 [expr {$half - 1}]] $max $max_span] \
                 [compact_clusters [lrange $sorted $half end] $max $max_span]]
}

# ----------------------------------------------------------------
# RX storage trees
# ----------------------------------------------------------------
# Each elastic buffer entry gate drives its 311 registers over the whole
# storage block, so the builder gave it a tree of three levels below the
# gate, and the storage registers were clocked about 100 ps after the
# capture register at FF (run H6: -63.8 ps of hold). The gate is cloned
# for each cluster of at most storage_cluster of its registers within
# storage_span, and the storage branch then drives one leaf buffer for
# each cluster of at most 24 clones and pointer registers, as the capture
# branch does for its flops. The capture and storage registers are then
# apart by the clone's delay alone.
set storage_cluster 20
set storage_span    24

# Every clone keeps the gate's own enable and test enable
proc clone_gate {gate max max_span} {
  global block db
  set gated  [[$gate findITerm GCLK] getNet]
  set points [sink_points $gated]
  set index  0
  foreach cluster [compact_clusters $points $max $max_span] {
    set master [$db findMaster [expr {[llength $cluster] <= 12 ? "ICGx3_ASAP7_75t_L" : "ICGx5_ASAP7_75t_L"}]]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $master
    } else {
      set name "[$gate getName]_leaf$index"
      set copy [odb::dbInst_create $block $master $name]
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
    }
    lassign [mean_point $cluster] x y
    place_near $copy $x $y
    incr index
  }
  return $index
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc storage_tree {lane} {
  global block db dbu storage_cluster storage_span
  set branch_name rx${lane}_storage_clock_branch
  set gates {}
  foreach iterm [[$block findNet $branch_name] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $gates] != 8} {
    error "$branch_name: [llength $gates] entry gates found, 8 expected"
  }
  set copies 0
  foreach gate $gates {
    incr copies [clone_gate $gate $storage_cluster [expr {round($storage_span * $dbu)}]]
  }
  puts "RX lane $lane: 8 entry gates cloned into $copies"
  branch_leaves $branch_name

  # The branch buffer stands at the pins. Driving the leaves from there,
  # a leaf took 76 ps with its input wire at FF (run T15), so one buffer
  # in the middle of the leaves takes the long wire.
  set branch [$block findNet $branch_name]
  set points [sink_points $branch]
  set name   rx${lane}_storage_root
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] $name]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach point $points {
    set sink [lindex $point 2]
    $sink disconnect
    $sink connect $net
  }
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  place_near $buffer {*}[mean_point $points]
}

# ----------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------
# An SRAM clock pin hung on a leaf of the register tree arrived about
# 40 ps after the registers that launch its inputs at FF, against the
# macro's hold time of 50 ps (run H6: 535 misses). Each SRAM instead gets
# a tap buffer of its own, beside a buffer of the trunk net nearest to it
# at each trunk level in turn, and each tap is timed with the trunk
# balanced. A higher tap helps hold on the SRAM inputs and setup on its
# read paths, but costs setup on its inputs at SS. Taps that would take
# either setup below zero, or below its value at the lowest tap where
# that is negative already, are not kept. Of the rest, the lowest tap at
# which every input meets hold at FF with tap_margin is kept, or else
# the one with the best hold, and the hold stage pads what remains.
set tap_master BUFx16f_ASAP7_75t_L
set tap_margin 15

# Trunk nets below net, through buffers alone, as {depth net}. Leaf nets
# and the lane branches are left out.
proc trunk_nets {net} {
  set found   {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {[regexp {^[rt]x[01]_|_clock_tap$} [$next getName]]} continue
      lappend pending [list $next [expr {$depth + 1}]]
      incr buffers
    }
    if {$buffers} {
      lappend found [list $depth $net]
    }
  }
  return $found
}

# The buffer input on net nearest x y, as {distance x y}
proc nearest_buffer_input {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [iterm_center $iterm] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $ix $iy]
    }
  }
  return $best
}

proc worst_property {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no timed pin for $property"
  }
  return $worst
}

proc move_tap {tap net x y} {
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  place_near $tap $x $y
  est::estimate_parasitic_net [sta::find_net [[[$tap findITerm Y] getNet] getName]]
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  estimate_trunk
}

proc tap_sram {macro root} {
  global block db tap_master tap_margin
  set name  [$macro getName]
  set clock [$macro findITerm clk]
  set box   [$clock getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set levels {}
  foreach item [trunk_nets $root] {
    lassign $item depth net
    if {$depth == 0} continue
    set near [nearest_buffer_input $net $x $y]
    if {![dict exists $levels $depth] || [lindex $near 0] < [lindex [dict get $levels $depth] 1 0]} {
      dict set levels $depth [list $net $near]
    }
  }
  if {![dict size $levels]} {
    error "$name: no trunk net below [$root getName]"
  }

  set clock_pin [sta::find_pin $name/clk]
  set cell   [get_cells -of_objects $clock_pin]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]

  set tap [odb::dbInst_create $block [$db findMaster $tap_master] ${name}_clock_tap]
  set tap_net [odb::dbNet_create $block ${name}_clock_tap]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $clock connect $tap_net

  # Lowest level first, and at most one level above it: where no level
  # gave the margin, the best hold came from the root, 130 ps ahead of
  # the registers (run T16), more than the clock's skew can take
  set trials {}
  foreach depth [lrange [lsort -integer -decreasing [dict keys $levels]] 0 1] {
    lassign [dict get $levels $depth] net near
    move_tap $tap $net {*}[lrange $near 1 2]
    lappend trials [list $depth $net \
      [get_property $clock_pin arrival_min_rise] \
      [worst_property $inputs slack_min] \
      [worst_property $inputs slack_max] \
      [worst_property $outputs slack_max]]
  }

  lassign [lindex $trials 0] -> -> -> -> lowest_in lowest_out
  set floor_in  [expr {min(0.0, $lowest_in)}]
  set floor_out [expr {min(0.0, $lowest_out)}]
  set chosen ""
  foreach trial $trials {
    lassign $trial depth net arrival hold setup_in setup_out
    if {$setup_in < $floor_in || $setup_out < $floor_out} continue
    if {$hold >= $tap_margin} {
      set chosen $trial
      break
    }
    if {$chosen eq "" || $hold > [lindex $chosen 3]} {
      set chosen $trial
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $trials 0]
  }
  lassign $chosen depth net
  move_tap $tap $net {*}[lrange [lindex [dict get $levels $depth] 1] 1 2]

  set lines {}
  foreach trial $trials {
    lassign $trial depth net arrival hold setup_in setup_out
    lappend lines [format "  %-22s level %d  FF %6.1f ps  hold %6.1f  setup in %6.1f  out %6.1f%s" \
      [$net getName] $depth $arrival $hold $setup_in $setup_out [expr {$trial eq $chosen ? "  kept" : ""}]]
  }
  puts "$name\n[join $lines \n]"
}
