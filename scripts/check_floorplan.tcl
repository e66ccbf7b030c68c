# ----------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ----------------------------------------------------------------
set build_dir $::env(FLOW_BUILD)
set flow_dir  [file normalize [file dirname [info script]]/../flow]
set faults    {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc pass {text} {
  puts "pass $text"
}

# Targets
set utilization 0.56
set aspect      1.3
set keepout     1.08
set pin_keepout 2.16
set top_layer   M7

# ----------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------
proc setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    return ""
  }
  return $value
}

set floorplan_tcl $flow_dir/floorplan.tcl
foreach {name target} [list utilization $utilization aspect $aspect keepout $keepout pin_keepout $pin_keepout] {
  set value [setting $floorplan_tcl "^set $name +(\\S+)"]
  if {$value eq "" || $value != $target} {
    fault "floorplan.tcl sets $name to '$value', target $target"
  } else {
    pass "floorplan.tcl sets $name $value"
  }
}
set layers [setting $flow_dir/place.tcl {set_routing_layers -signal M\d-(M\d)}]
if {$layers ne $top_layer} {
  fault "place.tcl routes signals up to '$layers', target $top_layer"
} else {
  pass "signals routed up to $layers"
}

# ----------------------------------------------------------------
# Utilization at floorplan, after scan replacement
# ----------------------------------------------------------------
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set measured  [expr {$used / $core_area}]
if {abs($measured - $utilization) > 0.01} {
  fault [format "floorplan utilization %.3f, target %.2f" $measured $utilization]
} else {
  pass [format "floorplan utilization %.3f" $measured]
}
set ratio [expr {double([$core dy]) / [$core dx]}]
if {abs($ratio - $aspect) > 0.01} {
  fault [format "core height over width %.3f, target %.1f" $ratio $aspect]
} else {
  pass [format "core height over width %.3f" $ratio]
}

# ----------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------
set placed_odb $build_dir/4_place.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}
read_db $placed_odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# Macros: nine, in R0 or MY, with no cell inside their keep-out. R0 has
# its pins on the west face, MY on the east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fault "[llength $macros] macros, 9 expected"
}
set zones {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY}} {
    fault "[$macro getName] in [$macro getOrient]"
  }
  set box  [$macro getBBox]
  set west [expr {round(($pin_keepout * ([$macro getOrient] eq "R0") + $keepout * ([$macro getOrient] ne "R0")) * $dbu)}]
  set east [expr {round(($pin_keepout * ([$macro getOrient] eq "MY") + $keepout * ([$macro getOrient] ne "MY")) * $dbu)}]
  set side [expr {round($keepout * $dbu)}]
  lappend zones [list [$macro getName] \
    [expr {[$box xMin] - $west + 1}] [expr {[$box yMin] - $side + 1}] \
    [expr {[$box xMax] + $east - 1}] [expr {[$box yMax] + $side - 1}]]
}
# Row-end and tap cells sit at the row cut, one narrow keep-out from the
# macro, and hold no logic
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      if {$intruders < 5} {
        fault "[$inst getName] inside the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "[llength $macros] macros in R0 or MY, keep-outs clear"
}

# Pins: edge and layers by group, and the east edge in lane order
proc pin_place {bterm} {
  global die
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge none
  }
  return [list $edge $layer $x $y]
}

set groups {
  {req_*              west  {M4 M6}}
  {rsp_*              west  {M4 M6}}
  {cpl_*              north {M5 M7}}
  {tx0_* tx_ck0       east  {M4 M6}}
  {tx1_* tx_ck1       east  {M4 M6}}
  {lclk lrst_n        east  {M4 M6}}
  {rx0_* rx_ck0 rx_rst0_n east {M4 M6}}
  {rx1_* rx_ck1 rx_rst1_n east {M4 M6}}
  {test_mode scan_*   south {M5}}
}
set misplaced 0
set signal_pins 0
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  incr signal_pins
  set name [$bterm getName]
  lassign [pin_place $bterm] edge layer x y
  set found 0
  foreach group $groups {
    set patterns [lrange $group 0 end-2]
    lassign [lrange $group end-1 end] side layers
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
        if {$edge ne $side || $layer ni $layers} {
          if {$misplaced < 5} {
            fault "$name on $edge $layer, expected $side [join $layers /]"
          }
          incr misplaced
        }
        set key [lindex $patterns 0]
        if {![dict exists $spans $key]} {
          dict set spans $key [list $y $y]
        }
        lassign [dict get $spans $key] low high
        dict set spans $key [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    fault "$name belongs to no pin group"
  }
}
if {$misplaced == 0} {
  pass "$signal_pins pins on their edges and layers"
}

# Groups stacked north to south without overlap
foreach {upper lower} {req_* rsp_* tx0_* tx1_* tx1_* lclk lclk rx0_* rx0_* rx1_*} {
  if {[lindex [dict get $spans $upper] 0] <= [lindex [dict get $spans $lower] 1]} {
    fault "pins $upper are not all above $lower"
  } else {
    pass "pins $upper above $lower"
  }
}

# Signal pins stay at or below the top routing layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set layer [lindex [pin_place $bterm] 1]
  if {[string index $layer 1] > [string index $top_layer 1]} {
    fault "[$bterm getName] on $layer, above $top_layer"
  }
}

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
# Every plain flop is a scan flop. The reset synchronizers use the
# asynchronous DFFASRHQN, which has no scan twin.
set scan  0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[regexp {^DFF(H|L)Q} $master]} {
    lappend plain [$inst getName]
  }
}
if {$scan == 0 || [llength $plain]} {
  fault "$scan scan flops, [llength $plain] plain flops such as [lrange $plain 0 2]"
} else {
  pass "$scan scan flops, no plain flops"
}

# Chains: scan_in[i] to scan_out[i] through SI and QN, across buffers
# only, 12 on lclk and 2 on each RX lane clock, each in one domain and
# none ending on a flop that samples another domain
proc single_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}

# The domain of each clock net is kept, since the root net alone has tens
# of thousands of loads
set net_domains {}

proc net_domain {net} {
  global net_domains
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $net_domains $name]} {
    return [dict get $net_domains $name]
  }
  set domain ""
  set driver [single_driver $net]
  if {$driver ne ""} {
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^u_(lclk|rx_ck[01])_mux\.} [$source getName] -> found]} {
      set domain $found
    } elseif {[string match ICG* $master]} {
      set domain [net_domain [[$source findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set domain [net_domain [[$source findITerm A] getNet]]
    }
  }
  dict set net_domains $name $domain
  return $domain
}

proc clock_domain {inst} {
  return [net_domain [[$inst findITerm CLK] getNet]]
}

proc data_source_domain {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [single_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [clock_domain $source]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# The scan loads of a net, passing through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set chain_domains {}
set chained 0
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "scan_in\[$index\] is not connected"
    continue
  }
  set net     [$bterm getNet]
  set domains {}
  set length  0
  set last    ""
  set broken  ""
  while {![reaches_port $net "scan_out\[$index\]"]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $loads 0]
    dict set domains [clock_domain $last] 1
    incr length
    if {$length > 10000} {
      set broken "no end after 10,000 flops"
      break
    }
    set net [[$last findITerm QN] getNet]
  }
  if {$broken ne ""} {
    fault "chain $index: $broken"
    continue
  }
  set domain [dict keys $domains]
  if {[llength $domain] != 1 || $domain eq ""} {
    fault "chain $index spans the clock domains {$domain}"
    continue
  }
  if {[string match *first_stage* [$last getName]] || [data_source_domain $last] ni [list $domain ""]} {
    fault "chain $index ends on the synchronizer stage [$last getName]"
  }
  dict lappend chain_domains $domain $length
  incr chained $length
}
set expected {lclk 12 rx_ck0 2 rx_ck1 2}
set counts {}
foreach domain {lclk rx_ck0 rx_ck1} {
  dict set counts $domain [expr {[dict exists $chain_domains $domain] ? [llength [dict get $chain_domains $domain]] : 0}]
}
if {$counts ne $expected || $chained != $scan} {
  fault "chains per domain {$counts}, expected {$expected}; $chained of $scan scan flops on chains"
} else {
  set lengths {}
  dict for {domain list} $chain_domains {
    lappend lengths "$domain [tcl::mathfunc::min {*}$list]-[tcl::mathfunc::max {*}$list]"
  }
  pass "16 chains, every scan flop on one, lengths [join $lengths {, }]"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: pass"
