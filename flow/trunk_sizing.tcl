# ----------------------------------------------------------------
# trunk_sizing.tcl: lclk trunk sizes chosen on extracted parasitics
# ----------------------------------------------------------------
# Read by the ECO stage, whose parasitics come from extraction: a size
# change there leaves every wire's parasitics in place, so the arrivals
# read after it are those of the routed tree. (On the global route
# estimate, the estimator drops a resized buffer's nets and the arrivals
# read after the change came out 30 to 50 ps early: run R14.)

set trunk_masters {
  BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}

# Trunk buffers by level, from lclk_trunk_N (level 1) down
proc trunk_levels {} {
  set levels {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^lclk_trunk((?:_[0-9]+)+)$} [$inst getName] -> path]} {
      dict lappend levels [llength [split [string trimleft $path _] _]] $inst
    }
  }
  return $levels
}

# The nets of the trunk: the root branch and every trunk buffer's output
proc trunk_nets {} {
  set block [ord::get_db_block]
  set nets [list [$block findNet lclk_clock_branch]]
  foreach inst [$block getInsts] {
    if {[string match lclk_trunk* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# Each buffer's register window at each size. All buffers of a level
# take one size at a time, so a level costs one timing update a size.
proc level_windows {buffers masters} {
  set db [ord::get_db]
  set sinks {}
  foreach buffer $buffers {
    dict set sinks $buffer [register_pins [[$buffer findITerm Y] getNet]]
  }
  set windows {}
  foreach name $masters {
    set master [$db findMaster $name]
    foreach buffer $buffers {
      $buffer swapMaster $master
    }
    foreach buffer $buffers {
      dict set windows $buffer $name [arrival_window [dict get $sinks $buffer]]
    }
  }
  return $windows
}

# Each buffer of a level at the size that gives its registers the
# earliest late arrival
proc size_for_speed {buffers masters} {
  set db [ord::get_db]
  set counts {}
  set windows [level_windows $buffers $masters]
  foreach buffer $buffers {
    set best ""
    dict for {name window} [dict get $windows $buffer] {
      set late [lindex $window 1]
      if {$best eq "" || $late < $best_late} {
        set best $name
        set best_late $late
      }
    }
    $buffer swapMaster [$db findMaster $best]
    dict incr counts [string map {_ASAP7_75t_SL ""} $best]
  }
  return $counts
}

# Each buffer of a level at the size that brings its earliest register
# latest while its latest register stays within limit (ps); a buffer
# that no size brings within limit takes its fastest
proc size_for_balance {buffers masters limit} {
  set db [ord::get_db]
  set counts {}
  set windows [level_windows $buffers $masters]
  foreach buffer $buffers {
    set best ""
    set fastest ""
    dict for {name window} [dict get $windows $buffer] {
      lassign $window early late
      if {$fastest eq "" || $late < $fastest_late} {
        set fastest $name
        set fastest_late $late
      }
      if {$late > $limit} continue
      if {$best eq "" || $early > $best_early} {
        set best $name
        set best_early $early
      }
    }
    if {$best eq ""} {
      set best $fastest
    }
    $buffer swapMaster [$db findMaster $best]
    dict incr counts [string map {_ASAP7_75t_SL ""} $best]
  }
  return $counts
}
