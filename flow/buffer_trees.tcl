# ----------------------------------------------------------------
# buffer_trees.tcl: buffer trees built from the placement
# ----------------------------------------------------------------
# Sourced by the place and clock tree stages, after the database is read.
set db   [ord::get_db]
set core [[ord::get_db_block] getCoreArea]
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]

# Splits points {x y ...} in halves across their longer side until each
# part has at most max points
proc bisect {points max} {
  if {[llength $points] <= $max} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max] \
                 [bisect [lrange $sorted $half end] $max]]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places inst at x y on the nearest row, left to the legalizer
proc place_near {inst x y} {
  global core row_height
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {[$core yMin] + $row_height * round(double($y - [$core yMin] - $row_height / 2) / $row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The input pins that net drives, as points {x y iterm}
proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [concat [iterm_center $iterm] $iterm]
    }
  }
  return $points
}

# Builds a tree bottom up below net: each cluster of at most max sinks
# gets a buffer in its middle, then each cluster of at most max of those
# buffers, and so on. With root set, the tree ends in one buffer at the
# point given; else the net's driver drives the last level directly.
# Returns the buffers, level by level.
proc buffer_tree {net max prefix leaf_master upper_master {root {}}} {
  global block db
  set points [sink_points $net]
  set levels {}
  set level 0
  while {1} {
    set clusters [bisect $points $max]
    if {[llength $clusters] == 1 && $root eq ""} break
    set master [expr {$level == 0 && [llength $clusters] > 1 ? $leaf_master : $upper_master}]
    set buffers {}
    set next {}
    set index 0
    foreach cluster $clusters {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set branch [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach point $cluster {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        set sink [lindex $point 2]
        $sink disconnect
        $sink connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      if {[llength $clusters] == 1} {
        lassign $root x y
      }
      place_near $buffer $x $y
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    lappend levels $buffers
    if {[llength $clusters] == 1} break
    set points $next
    incr level
  }
  return $levels
}

# Every signal net that a cell drives to more than limit input pins, clock
# nets aside, gets a tree of clusters of at most max pins. The resizer's
# own repair strings such a net's loads along its Steiner tree, one buffer
# after another: run P12 had 32 buffers in series on a reset copy with
# 2,048 loads, and 20 to 28 on the packer's window and rotate selects.
proc high_fanout_trees {limit max} {
  global block
  set nets 0
  set buffers 0
  set deepest 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set sinks 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr sinks
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" ||
            [[$iterm getMTerm] getName] in {CLK clk}} {
          set clock 1
        }
      }
    }
    if {$driver eq "" || $clock || $sinks <= $limit} continue
    if {[[$driver getInst] isDoNotTouch]} continue
    set levels [buffer_tree $net $max hfn_[$net getId] BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
    incr nets
    foreach level $levels {
      incr buffers [llength $level]
    }
    set deepest [expr {max($deepest, [llength $levels])}]
  }
  puts "high fanout: $nets nets over $limit pins, $buffers buffers, at most $deepest levels"
}
