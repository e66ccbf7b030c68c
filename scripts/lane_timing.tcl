# ----------------------------------------------------------------
# lane_timing.tcl: layout loading and lane queries for the reports
# ----------------------------------------------------------------
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/clock_wires.tcl

# Each corner runs in its own session, because with both loaded the
# latencies of the generated tx_ck clocks mix the corners
proc open_layout {odb_file corner} {
  global func_sdc
  if {$corner ni {ss ff}} {
    error "corner is '$corner', expected ss or ff"
  }
  if {![file exists $odb_file]} {
    error "no database $odb_file"
  }
  read_db $odb_file
  read_corners $corner
  set_parasitics
  set_flow_routing_layers
  set ::clock_tree_built 1
  read_constraints $func_sdc

  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
  }
  if {$unplaced} {
    error "$unplaced instances in $odb_file are not placed"
  }
}

# ----------------------------------------------------------------
# Pins and arrivals
# ----------------------------------------------------------------
# A pin that no clock or data reaches has no arrival, and stops the
# report
proc arrival {pin key} {
  set value [get_property $pin arrival_$key]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $key arrival at [get_full_name $pin] ('$value')"
  }
  return $value
}

proc port_pin {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "port $name not found"
  }
  return [sta::get_port_pin $port]
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no register clock pin"
}

# Insertion of each sink after the clock edge at the port, latest first
proc insertions {sinks port} {
  set start [arrival [port_pin $port] max_rise]
  set found {}
  foreach pin $sinks {
    lappend found [list [expr {[arrival $pin max_rise] - $start}] [get_full_name $pin]]
  }
  return [lsort -real -decreasing -index 0 $found]
}

# ----------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------
# The data and control ports of a lane, 256 and 8 of them
proc lane_ports {side lane} {
  set ports [get_ports -quiet [list ${side}${lane}_data\[*\] ${side}${lane}_ctrl\[*\]]]
  if {[llength $ports] != 264} {
    error "[llength $ports] ${side}${lane} data and control ports, expected 264"
  }
  return $ports
}

# The capture register of an RX lane is every register that its data
# and control pins reach, one for each pin, and each is clocked by the
# lane's clock alone. Returns the clock pins, port by port.
proc capture_clock_pins {lane ports} {
  set clock rx_ck$lane
  set captures {}
  foreach path_end [find_timing_paths -from $ports -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -of_objects [$path_end pin]]
    set port [get_full_name [get_property $path_end startpoint]]
    if {[dict exists $captures $port]} {
      error "$port reaches [get_full_name [dict get $captures $port]] and [get_full_name $cell]"
    }
    dict set captures $port $cell
  }
  if {[dict size $captures] != [llength $ports]} {
    error "[dict size $captures] capture registers for [llength $ports] $clock lane pins"
  }
  set sinks {}
  foreach port $ports {
    set cell [dict get $captures [get_full_name $port]]
    set pin [clock_pin $cell]
    set clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend clocks [get_full_name $pin_clock]
    }
    if {$clocks ne [list $clock]} {
      error "[get_full_name $pin] is clocked by '$clocks', not $clock"
    }
    lappend sinks $pin
  }
  return $sinks
}
