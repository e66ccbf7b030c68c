# ----------------------------------------------------------------
# clock_report.tcl: TX pin window, RX capture and lclk tree
# ----------------------------------------------------------------
source [file dirname [info script]]/lane_timing.tcl
package require json

set corner      $::env(CLOCK_CORNER)
set odb_file    [file normalize $::env(CLOCK_ODB)]
set report_file $::env(CLOCK_REPORT)

# Targets (ps)
set tx_lag_limit         70
set tx_lead_limit        90
set rx_insertion_limit   200
set rx_skew_limit        50
set lclk_insertion_limit 350
set lclk_skew_limit      80
set listed_sinks         5

set lines    {}
set failures 0
set targets  0

proc line {text} {
  global lines
  lappend lines $text
}

proc row {name value {limit ""} {result ""} {note ""}} {
  line [string trimright [format "  %-28s %14s  %-15s %-4s  %s" $name $value $limit $result $note]]
}

proc figure {name value {note ""}} {
  row $name [format "%.1f ps" $value] "" "" $note
}

proc verdict {name value limit pass {note ""}} {
  global failures targets
  incr targets
  if {!$pass} {
    incr failures
  }
  row $name [format "%.1f ps" $value] "at most $limit ps" [expr {$pass ? "PASS" : "FAIL"}] $note
}

# ----------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------
open_layout $odb_file $corner
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------
proc has_routing {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef_file [file normalize $::env(CLOCK_SPEF)]
  read_spef $spef_file
  set parasitics "read from $spef_file"
} elseif {[has_routing $block]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file $build_dir/objects/$corner.spef
  file mkdir [file dirname $spef_file]
  file delete $spef_file
  write_spef $spef_file
  if {![file exists $spef_file]} {
    error "extraction of $odb_file wrote no SPEF"
  }
  read_spef $spef_file
  set parasitics "extracted to $spef_file"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate, the database has no detailed routing"
} else {
  # Without routing there is nothing to extract. Clock wires are then
  # estimated on their layers, as the clock tree stage does.
  estimate_clock_wires
  set parasitics "placement estimate, trunk on M6 and M7, the database has no routing"
}

# ----------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------
# Clock reconvergence credit of the worst path to each port, in ps
proc path_credits {ports delay clock} {
  sta::redirect_string_begin
  set failed [catch {
    report_checks -to $ports -path_delay $delay -format json \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "timing report to the $clock ports: $message"
  }
  set credits {}
  foreach check [dict get [json::json2dict $text] checks] {
    if {![dict exists $check endpoint] || ![dict exists $check crpr] ||
        ![string is double -strict [dict get $check crpr]]} {
      error "unreadable $delay check in the timing report: $check"
    }
    if {[dict get $check target_clock] ne $clock} {
      error "[dict get $check endpoint] is checked against [dict get $check target_clock], not $clock"
    }
    dict set credits [dict get $check endpoint] [expr {abs([dict get $check crpr]) * 1e12}]
  }
  if {[dict size $credits] != [llength $ports]} {
    error "[dict size $credits] $delay checks for [llength $ports] $clock ports"
  }
  return $credits
}

set lclk_pin  [port_pin lclk]
set lclk_rise [arrival $lclk_pin max_rise]
set lclk_fall [arrival $lclk_pin max_fall]

line "tully_tlp clock report, func mode, corner $corner"
line "  Database    $odb_file"
line "  Parasitics  $parasitics"
line "  Times are in ps after the clock edge at the source port, and tx_ckN"
line "  times after the falling lclk edge. Lag and lead take the late and early"
line "  arrivals with the reconvergence credit, as the setup and hold checks do."
line ""

# ----------------------------------------------------------------
# TX lanes
# ----------------------------------------------------------------
# Data launched on the rising lclk edge is checked against the tx_ck
# rising edge, which the falling lclk edge makes. Lag is data after the
# clock (setup side), lead is data before it (hold side).
foreach lane {0 1} {
  set clock  tx_ck$lane
  set ports  [lane_ports tx $lane]
  set clock_pin   [port_pin $clock]
  set clock_early [expr {[arrival $clock_pin min_rise] - $lclk_fall}]
  set clock_late  [expr {[arrival $clock_pin max_rise] - $lclk_fall}]
  set setup_credits [path_credits $ports max $clock]
  set hold_credits  [path_credits $ports min $clock]

  set earliest ""
  set latest   ""
  set lag      ""
  set lead     ""
  foreach port $ports {
    set name  [get_full_name $port]
    set pin   [sta::get_port_pin $port]
    set early [expr {min([arrival $pin min_rise], [arrival $pin min_fall]) - $lclk_rise}]
    set late  [expr {max([arrival $pin max_rise], [arrival $pin max_fall]) - $lclk_rise}]
    set bit_lag  [expr {$late - $clock_early - [dict get $setup_credits $name]}]
    set bit_lead [expr {$clock_late - [dict get $hold_credits $name] - $early}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
      set earliest_port $name
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_port $name
    }
    if {$lag eq "" || $bit_lag > $lag} {
      set lag $bit_lag
      set lag_port $name
    }
    if {$lead eq "" || $bit_lead > $lead} {
      set lead $bit_lead
      set lead_port $name
    }
  }
  set credits [concat [dict values $setup_credits] [dict values $hold_credits]]
  set spread  [expr {max($lag, 0) + max($lead, 0)}]

  line "TX lane $lane: [llength $ports] data and control pins against $clock"
  figure "Data arrival, earliest" $earliest $earliest_port
  figure "Data arrival, latest" $latest $latest_port
  figure "$clock arrival, early" $clock_early
  figure "$clock arrival, late" $clock_late
  figure "Reconvergence credit, least" [tcl::mathfunc::min {*}$credits]
  figure "Reconvergence credit, most" [tcl::mathfunc::max {*}$credits]
  verdict "Lag of data after $clock" $lag $tx_lag_limit [expr {$lag <= $tx_lag_limit}] $lag_port
  verdict "Lead of data before $clock" $lead $tx_lead_limit [expr {$lead <= $tx_lead_limit}] $lead_port
  figure "Spread of data and clock" $spread
  line ""
}

# ----------------------------------------------------------------
# RX capture registers
# ----------------------------------------------------------------
foreach lane {0 1} {
  set clock rx_ck$lane
  set sinks [capture_clock_pins $lane [lane_ports rx $lane]]
  set found [insertions $sinks $clock]
  lassign [lindex $found 0] latest latest_pin
  lassign [lindex $found end] earliest earliest_pin
  set skew [expr {$latest - $earliest}]

  line "RX lane $lane: $clock to [llength $sinks] capture registers, late arrivals"
  verdict "Insertion, latest" $latest $rx_insertion_limit [expr {$latest <= $rx_insertion_limit}] $latest_pin
  figure "Insertion, earliest" $earliest $earliest_pin
  verdict "Skew" $skew $rx_skew_limit [expr {$skew <= $rx_skew_limit}]
  line ""
}

# ----------------------------------------------------------------
# lclk tree
# ----------------------------------------------------------------
set sinks  [all_registers -clock lclk -clock_pins]
set macros [llength [find_macros]]
set sram_sinks 0
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
    incr sram_sinks
  }
}
if {[llength $sinks] == 0 || $sram_sinks != $macros} {
  error "lclk reaches [llength $sinks] register clock pins, $sram_sinks of $macros SRAM clock pins"
}
set found [insertions $sinks lclk]
lassign [lindex $found 0] latest latest_pin
lassign [lindex $found end] earliest earliest_pin
set skew [expr {$latest - $earliest}]

line "lclk: [expr {[llength $sinks] - $sram_sinks}] flop and $sram_sinks SRAM clock pins, late arrivals"
verdict "Insertion, latest" $latest $lclk_insertion_limit [expr {$latest <= $lclk_insertion_limit}] $latest_pin
figure "Insertion, earliest" $earliest $earliest_pin
verdict "Skew" $skew $lclk_skew_limit [expr {$skew <= $lclk_skew_limit}]
line "  Latest sinks"
foreach sink [lrange $found 0 [expr {$listed_sinks - 1}]] {
  line [format "    %8.1f ps  %s" {*}$sink]
}
line "  Earliest sinks"
foreach sink [lreverse [lrange $found end-[expr {$listed_sinks - 1}] end]] {
  line [format "    %8.1f ps  %s" {*}$sink]
}
line ""

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
if {$failures} {
  line "clock_report: $failures of $targets targets missed at $corner"
} else {
  line "clock_report: pass, $targets targets at $corner"
}
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$failures} {
  exit 1
}
