# ----------------------------------------------------------------
# scan_clock_report.tcl: scan_ck balance and test net slews
# ----------------------------------------------------------------
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/clock_wires.tcl

set corner      $::env(CLOCK_CORNER)
set odb_file    [file normalize $::env(CLOCK_ODB)]
set report_file $::env(CLOCK_REPORT)
set shift_sdc   $::env(SHIFT_SDC)
if {$corner ni {ss ff}} {
  error "CLOCK_CORNER is '$corner', expected ss or ff"
}

# Targets (ps)
set domain_offset_limit 30
set slew_limit          320

set lines    {}
set failures 0
set targets  0

proc line {text} {
  global lines
  lappend lines $text
}

proc row {name value {limit ""} {result ""} {note ""}} {
  line [string trimright [format "  %-30s %14s  %-15s %-4s  %s" $name $value $limit $result $note]]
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
read_db $odb_file
read_corners $corner
set_parasitics
set_flow_routing_layers
set ::clock_tree_built 1
read_constraints $shift_sdc

# With scan_en held at 1 the timer passes no edge through a clock gate,
# so scan_en is freed as the hold stage frees it
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_ck [get_ports scan_en]

set block [ord::get_db_block]

proc has_routing {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef [file normalize $::env(CLOCK_SPEF)]
  set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {[has_routing $block]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file $build_dir/objects/scan_$corner.spef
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
  estimate_clock_wires
  set parasitics "placement estimate, trunk on M6 and M7, the database has no routing"
}

# ----------------------------------------------------------------
# Domains
# ----------------------------------------------------------------
# A domain is every register and SRAM clock pin below its clock mux
proc domain_pins {mux} {
  global block
  set inst [$block findInst $mux.u_mux]
  if {$inst eq "NULL"} {
    error "clock mux $mux.u_mux not found"
  }
  set pins    {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell   [$iterm getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend pins [sta::find_pin [$cell getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {![llength $pins]} {
    error "no registers below $mux"
  }
  return $pins
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no scan_ck arrival at [get_full_name $pin] ('$value')"
  }
  return $value
}

set start [arrival [sta::get_port_pin [get_ports scan_ck]]]

line "tully_tlp scan clock report, shift mode, corner $corner"
line "  Database    $odb_file"
line "  Parasitics  $parasitics"
line "  Times are in ps after the scan_ck edge at its port, late arrivals."
line ""

set windows {}
line "scan_ck arrival by domain"
line [format "  %-12s %7s %10s %10s %10s %10s" Domain Pins Earliest Mean Latest Spread]
foreach {domain mux} {lclk u_lclk_mux rx_ck0 u_rx_ck0_mux rx_ck1 u_rx_ck1_mux} {
  set early ""
  set late  ""
  set total 0
  set pins  [domain_pins $mux]
  foreach pin $pins {
    set value [expr {[arrival $pin] - $start}]
    set total [expr {$total + $value}]
    if {$early eq "" || $value < $early} {
      set early $value
    }
    if {$late eq "" || $value > $late} {
      set late $value
    }
  }
  set mean [expr {$total / [llength $pins]}]
  dict set windows $domain [list $early $mean $late]
  line [format "  %-12s %7d %10.1f %10.1f %10.1f %10.1f" $domain [llength $pins] $early $mean $late \
    [expr {$late - $early}]]
}
set all [concat {*}[dict values $windows]]
line [format "  %-12s %7s %10.1f %10s %10.1f %10.1f" "All" "" [tcl::mathfunc::min {*}$all] "" \
  [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
line ""

# The RX domains are held to lclk by their mean arrival, which sets the
# hold of every RX-to-lclk path in shift
line "RX domains against lclk, mean arrival"
set lclk_mean [lindex [dict get $windows lclk] 1]
foreach domain {rx_ck0 rx_ck1} {
  set offset [expr {[lindex [dict get $windows $domain] 1] - $lclk_mean}]
  verdict "$domain offset" [expr {abs($offset)}] $domain_offset_limit \
    [expr {abs($offset) <= $domain_offset_limit}] [format "%s by %.1f ps" \
    [expr {$offset < 0 ? "early" : "late"}] [expr {abs($offset)}]]
}
line ""

# ----------------------------------------------------------------
# Test net slews
# ----------------------------------------------------------------
# Every input pin of the scan_en and test_mode nets and their trees,
# against the library's max_transition
line "Test net slews"
foreach port {scan_en test_mode} {
  set worst     0
  set worst_pin ""
  set pins      0
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name ne $port && ![string match ${port}_tree_* $name]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin  [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin] ('$slew')"
      }
      incr pins
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {!$pins} {
    error "no pins on $port or its tree"
  }
  verdict "$port, worst of $pins pins" $worst $slew_limit [expr {$worst <= $slew_limit}] $worst_pin
}
line ""

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
if {$failures} {
  line "scan_clock_report: $failures of $targets targets missed at $corner"
} else {
  line "scan_clock_report: pass, $targets targets at $corner"
}
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$failures} {
  exit 1
}
