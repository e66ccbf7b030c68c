# ----------------------------------------------------------------
# lane_report.tcl: TX and RX lane figures at one corner
# ----------------------------------------------------------------
source [file dirname [info script]]/lane_timing.tcl

set corner    $::env(LANE_CORNER)
set odb_file  $::env(LANE_ODB)
set spef_file $::env(LANE_SPEF)
set part_file $::env(LANE_PART)

if {![file exists $spef_file]} {
  error "no SPEF at $spef_file"
}
open_layout $odb_file $corner
read_spef $spef_file
puts "lane_report: $odb_file and $spef_file read at $corner"

set lines {}
proc record {args} {
  global lines
  lappend lines [join $args \t]
}

proc ps {value} {
  return [format %.3f $value]
}

# Worst path to or from each port of a lane, from one search, as
# {slack clock cell} by port name. A path end lasts only until the next
# search, so what is needed of it is taken at once.
proc lane_paths {direction ports delay} {
  set found {}
  foreach path_end [find_timing_paths -$direction $ports -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [$path_end slack]
    set pin   [$path_end pin]
    if {$direction eq "to"} {
      set port [get_full_name $pin]
      set cell ""
    } else {
      set port [get_full_name [get_property $path_end startpoint]]
      set cell [get_full_name [get_cells -of_objects $pin]]
    }
    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
      error "no $delay slack $direction $port ('$slack')"
    }
    if {[dict exists $found $port]} {
      error "more than one $delay path $direction $port"
    }
    set clock [get_full_name [get_property $path_end endpoint_clock]]
    dict set found $port [list [expr {$slack * 1e12}] $clock $cell]
  }
  if {[dict size $found] != [llength $ports]} {
    error "[dict size $found] $delay paths $direction [llength $ports] lane ports"
  }
  return $found
}

record corner $corner
record database $odb_file
record spef $spef_file
record sdc $func_sdc

# ----------------------------------------------------------------
# TX lanes
# ----------------------------------------------------------------
# Data leaves on the rising lclk edge and tx_ckN rises on the falling
# one, so bits count from the rising edge at the lclk pin and the clock
# from the falling edge. Early takes the earlier of rise and fall at
# the fast derate, late the later at the slow one.
set lclk_pin  [port_pin lclk]
set lclk_rise [arrival $lclk_pin max_rise]
set lclk_fall [arrival $lclk_pin max_fall]

foreach lane {0 1} {
  set clock tx_ck$lane
  set clock_pin [port_pin $clock]
  record tx $lane clock $clock \
    [ps [expr {[arrival $clock_pin min_rise] - $lclk_fall}]] \
    [ps [expr {[arrival $clock_pin max_rise] - $lclk_fall}]]

  set ports [lane_ports tx $lane]
  set setup_paths [lane_paths to $ports max]
  set hold_paths  [lane_paths to $ports min]
  foreach port $ports {
    set name  [get_full_name $port]
    set pin   [sta::get_port_pin $port]
    set early [expr {min([arrival $pin min_rise], [arrival $pin min_fall]) - $lclk_rise}]
    set late  [expr {max([arrival $pin max_rise], [arrival $pin max_fall]) - $lclk_rise}]
    lassign [dict get $setup_paths $name] setup setup_clock
    lassign [dict get $hold_paths $name] hold hold_clock
    foreach target [list $setup_clock $hold_clock] {
      if {$target ne $clock} {
        error "$name is checked against $target, not $clock"
      }
    }
    record tx $lane bit $name [ps $early] [ps $late] [ps $setup] [ps $hold]
  }
}

# ----------------------------------------------------------------
# RX lanes
# ----------------------------------------------------------------
# Insertion is the late arrival at the capture register's clock pin
# after the edge at the rx_ckN pin
foreach lane {0 1} {
  set clock rx_ck$lane
  set ports [lane_ports rx $lane]
  set sinks [capture_clock_pins $lane $ports]
  set start [arrival [port_pin $clock] max_rise]
  set setup_paths [lane_paths from $ports max]
  set hold_paths  [lane_paths from $ports min]
  record rx $lane clock $clock

  foreach port $ports sink $sinks {
    set name [get_full_name $port]
    set insertion [expr {[arrival $sink max_rise] - $start}]
    lassign [dict get $setup_paths $name] setup setup_clock setup_cell
    lassign [dict get $hold_paths $name] hold hold_clock hold_cell
    set register [get_full_name [get_cells -of_objects $sink]]
    foreach capture [list $setup_cell $hold_cell] {
      if {$capture ne $register} {
        error "$name is captured by $capture, expected $register"
      }
    }
    record rx $lane bit $name [get_full_name $sink] [ps $insertion] [ps $setup] [ps $hold]
  }
}

set handle [open $part_file w]
puts $handle [join $lines \n]
close $handle
puts "lane_report: [llength $lines] lines at $corner in $part_file"
