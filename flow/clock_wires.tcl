# ----------------------------------------------------------------
# clock_wires.tcl: clock layers and clock wire estimate
# ----------------------------------------------------------------
# Clock nets that drive no register are routed on M6 and M7, whose
# resistance is about 38% below M5's. The global router keeps the clock
# range for those nets only, and routes the leaf nets on the signal
# layers, so the leaves are estimated on M5 and the lclk trunk on M6
# and M7.
set clock_leaf_layer   M5
set clock_trunk_layers {M6 M7}

proc set_flow_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M6-M7
}

proc clock_trunk_nets {} {
  global clock_trunk_cache
  if {![info exists clock_trunk_cache]} {
    set clock_trunk_cache {}
    foreach net [[ord::get_db_block] getNets] {
      set name [$net getName]
      if {$name eq "lclk_clock_branch" || [string match lclk_trunk* $name]} {
        lappend clock_trunk_cache [sta::find_net $name]
      }
    }
  }
  return $clock_trunk_cache
}

# Placement estimate of every net, then the trunk again on its layers
proc estimate_trunk {} {
  global clock_leaf_layer clock_trunk_layers
  set_wire_rc -clock -layers $clock_trunk_layers
  foreach net [clock_trunk_nets] {
    est::estimate_parasitic_net $net
  }
  set_wire_rc -clock -layer $clock_leaf_layer
}

proc estimate_clock_wires {} {
  global clock_leaf_layer
  set_wire_rc -clock -layer $clock_leaf_layer
  estimate_parasitics -placement
  estimate_trunk
}

# Register and SRAM clock pins below a clock net, through any cells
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

# Earliest and latest late arrival over pins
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
