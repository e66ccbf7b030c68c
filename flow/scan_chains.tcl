# ----------------------------------------------------------------
# scan_chains.tcl: scan chains stitched by location per domain
# ----------------------------------------------------------------
set scan_block [ord::get_db_block]
set scan_dbu   [$scan_block getDbUnitsPerMicron]

# Chains per domain, numbered in this order from scan_in[0]
set scan_plan {lclk 12 rx_ck0 2 rx_ck1 2}
set scan_count 16

# ----------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# Domain and inversions of a clock net, back to its mux wrapper. An empty
# domain comes with the reason.
proc clock_source {net} {
  global scan_clock_nets
  if {[dict exists $scan_clock_nets $net]} {
    return [dict get $scan_clock_nets $net]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set result [list "" "net [$net getName] has no single cell driver"]
  } else {
    set inst   [$driver getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_(lclk|rx_ck[01])_mux\.} $name -> domain]} {
      set result [list $domain 0]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lassign [clock_source [[$inst findITerm A] getNet]] domain inversions
      set result [list $domain [expr {$domain eq "" ? $inversions : $inversions + 1}]]
    } elseif {[string match ICG* $master]} {
      set result [clock_source [[$inst findITerm CLK] getNet]]
    } else {
      set result [list "" "$name ($master) drives net [$net getName]"]
    }
  }
  dict set scan_clock_nets $net $result
  return $result
}

set scan_clock_nets {}
set flop_domain     {}
set scan_flops      {}
set clock_faults    {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    lappend clock_faults "[$inst getName] has no clock"
    continue
  }
  lassign [clock_source $clock] domain inversions
  if {$domain eq ""} {
    lappend clock_faults "[$inst getName] is in no known domain: $inversions"
  } elseif {$inversions % 2} {
    lappend clock_faults "[$inst getName] has an inverted $domain clock"
  } else {
    dict set flop_domain $inst $domain
    if {[string match SDFH* $master]} {
      dict lappend scan_flops $domain $inst
    }
  }
}
if {[llength $clock_faults]} {
  foreach fault [lrange $clock_faults 0 19] {
    puts "scan: $fault"
  }
  error "scan: [llength $clock_faults] flops with an unknown or inverted clock"
}

# ----------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------
# A flop samples another domain if it is the first stage of a sync_bit
# or reset_sync, or if its D comes from a flop of another domain through
# buffers or inverters only. No chain may end on one, nor on the flop
# that such a sampler reads, scan flop or not: a chain's last flop also
# drives its scan_out port, and a crossing's source may reach nothing but
# its synchronizer.
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set samplers {}
set crossing_sources 0
dict for {inst domain} $flop_domain {
  set source [source_flop [[$inst findITerm D] getNet]]
  set foreign [expr {$source ne "" && [dict get $flop_domain $source] ne $domain}]
  if {[string match *first_stage* [$inst getName]] || $foreign} {
    dict set samplers $inst 1
    if {$source ne "" && ![dict exists $samplers $source]} {
      dict set samplers $source 1
      incr crossing_sources
    }
  }
}
puts "scan: [dict size $samplers] synchronizer first stages and their sources kept off the chain ends, $crossing_sources of them sources"

# ----------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------
proc flop_points {flops} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  return $points
}

# Groups of equal size, cut across the longer side
proc split_points {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set lower  [expr {$count / 2}]
  set cut    [expr {round(double([llength $points]) * $lower / $count)}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
    [split_points [lrange $sorted $cut end] [expr {$count - $lower}]]]
}

# Serpentine through horizontal bands. A band height of sqrt(3 A / n)
# balances the hop along a band against the hop across it.
proc serpentine {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set band [expr {max(1, round(sqrt(3.0 * $area / [llength $points])))}]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set row [expr {($y - [lindex $ys 0]) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  # lsort is stable, so each band keeps its order along x
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

# Flops behind one clock gate stay together in the chain. Their gated
# branch can reach them 100 ps to 200 ps later than its neighbours, and a
# hop across branches is a hold miss in shift. Each clock net's flops keep
# their serpentine order, and the nets follow each other by the mean
# position of their flops along the serpentine.
proc cluster_by_clock {flops} {
  set positions {}
  set index 0
  foreach inst $flops {
    set clock [[[$inst findITerm CLK] getNet] getName]
    dict lappend positions $clock $index
    incr index
  }
  set means {}
  dict for {clock list} $positions {
    dict set means $clock [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}]
  }
  set keyed {}
  set index 0
  foreach inst $flops {
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend keyed [list [dict get $means $clock] $index $inst]
    incr index
  }
  set ordered [lsort -real -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

# A flop with synchronous reset to a constant, which Yosys names
# *$_SDFF_PN* or *$_SDFFE_PN*, is known after reset. Ending each chain on
# one keeps scan_out known in func.
proc is_reset_flop {inst} {
  global samplers
  return [expr {![dict exists $samplers $inst] && [regexp {\$_SDFFE?_PN[01]} [$inst getName]]}]
}

# A group without a reset flop takes the nearest one from a group of its
# domain that has two or more
proc lend_reset_flops {groups} {
  global scan_dbu
  set counts {}
  foreach group $groups {
    set count 0
    foreach inst $group {
      incr count [is_reset_flop $inst]
    }
    lappend counts $count
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {[lindex $counts $index] > 0} continue
    set tail [[lindex $groups $index end] getBBox]
    set best ""
    for {set other 0} {$other < [llength $groups]} {incr other} {
      if {[lindex $counts $other] < 2} continue
      foreach inst [lindex $groups $other] {
        if {![is_reset_flop $inst]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - [$tail xMin]) + abs([$box yMin] - [$tail yMin])}]
        if {$best eq "" || $distance < $best} {
          set best   $distance
          set lender $other
          set flop   $inst
        }
      }
    }
    if {$best eq ""} continue
    set remaining [lsearch -all -inline -exact -not [lindex $groups $lender] $flop]
    lset groups $lender $remaining
    lset groups $index end+1 $flop
    lset counts $lender [expr {[lindex $counts $lender] - 1}]
    lset counts $index 1
    puts [format "scan: %s moved to the end of a group %.1f um away" [$flop getName] [expr {double($best) / $scan_dbu}]]
  }
  return $groups
}

# The nearest reset flop, or else the nearest flop that samples no other
# domain, is moved to the end
proc settle_end {flops} {
  global samplers
  set allowed ""
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {[dict exists $samplers $inst]} continue
    if {$allowed eq ""} {
      set allowed $index
    }
    if {[is_reset_flop $inst]} {
      set allowed $index
      break
    }
  }
  if {$allowed eq ""} {
    error "scan: every flop of a chain samples another domain"
  }
  set inst [lindex $flops $allowed]
  return [concat [lreplace $flops $allowed $allowed] [list $inst]]
}

set scan_chain_list {}
foreach {domain count} $scan_plan {
  if {![dict exists $scan_flops $domain]} {
    error "scan: no scan flops on $domain"
  }
  set flops [dict get $scan_flops $domain]
  if {[llength $flops] < $count} {
    error "scan: [llength $flops] scan flops on $domain for $count chains"
  }
  set groups [lmap group [split_points [flop_points $flops] $count] {cluster_by_clock [serpentine $group]}]
  foreach group [lend_reset_flops $groups] {
    lappend scan_chain_list [list $domain [settle_end $group]]
  }
}
set unplanned [dict keys [dict remove $scan_flops {*}[dict keys $scan_plan]]]
if {[llength $unplanned]} {
  error "scan: scan flops on $unplanned, which has no chains"
}
if {[llength $scan_chain_list] != $scan_count} {
  error "scan: [llength $scan_chain_list] chains, $scan_count expected"
}
foreach chain $scan_chain_list {
  if {![llength [lindex $chain 1]]} {
    error "scan: an empty chain on [lindex $chain 0]"
  }
}

# ----------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------
proc port_bterm {name} {
  global scan_block
  set bterm [$scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# Net after the port buffer, if there is one
proc scan_input_net {index} {
  global scan_block
  set bterm [port_bterm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "scan_in\[$index\]"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  # A port that the RTL leaves unread got no input buffer, and the chain
  # would start at the port itself (7 of the 16 in run V2): it gets one
  # beside its pin, as the other inputs have
  set buffer [odb::dbInst_create $scan_block \
    [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_in_buffer$index"]
  set buffered [odb::dbNet_create $scan_block "scan_in_buffered\[$index\]"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([[$scan_block getCoreArea] xMin], [$box xMin])}] \
    [expr {max([[$scan_block getCoreArea] yMin], min([$box yMin], [[$scan_block getCoreArea] yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setPlacementStatus PLACED
  return $buffered
}

# The RTL ties scan_out to 0. The buffer next to the port, if any, is
# kept and takes the chain, and the buffers between it and the tie cell
# go with their nets.
proc connect_scan_output {index chain_net} {
  set bterm   [port_bterm "scan_out\[$index\]"]
  set net     [$bterm getNet]
  set buffers {}
  while 1 {
    if {$net eq "NULL"} {
      error "scan: scan_out\[$index\] is not connected"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan: scan_out\[$index\] has no single driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      error "scan: scan_out\[$index\] is driven by [$inst getName] ($master), not a tie cell"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  set tie      $inst
  set tie_net  $net

  if {[llength $buffers]} {
    set input [[lindex $buffers 0] findITerm A]
    $input disconnect
    $input connect $chain_net
  } else {
    $bterm disconnect
    $bterm connect $chain_net
    # The tie net may carry the port's name, which a written netlist would
    # then give to both the port and the constant
    if {[string map {\\ {}} [$tie_net getName]] eq [$bterm getName]} {
      $tie_net rename "scan_out_${index}_constant"
    }
  }
  foreach inst [lrange $buffers 1 end] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # The tie cell is shared with other constants, so it goes only with
  # its last load
  set loads [llength [$tie_net getBTerms]]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# ----------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------
set index 0
set scan_lines {}
foreach chain $scan_chain_list {
  lassign $chain domain flops
  set net  [scan_input_net $index]
  set hops 0
  set previous ""
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block "scan_[$inst getName]"]
      $output connect $net
    }
    set box [$inst getBBox]
    if {$previous ne ""} {
      incr hops [expr {abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
    }
    set previous $box
  }
  connect_scan_output $index $net
  set length [llength $flops]
  lappend scan_lines [list chain$index $domain $length [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts [format "scan: chain%-2d %-6s %5d flops, mean hop %.2f um" $index $domain $length \
    [expr {double($hops) / $scan_dbu / max(1, $length - 1)}]]
  incr index
}

# ----------------------------------------------------------------
# Trace
# ----------------------------------------------------------------
proc next_scan_pin {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

set traced 0
for {set index 0} {$index < $scan_count} {incr index} {
  set net    [scan_input_net $index]
  set length 0
  while 1 {
    set pins [next_scan_pin $net]
    if {[llength $pins] > 1} {
      error "scan: chain$index forks at net [$net getName]"
    }
    if {![llength $pins]} break
    incr length
    set net [[[[lindex $pins 0] getInst] findITerm QN] getNet]
  }

  # Port net or port buffer
  set port_net [[port_bterm "scan_out\[$index\]"] getNet]
  set reached  [expr {$net eq $port_net}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq $port_net} {
      set reached 1
    }
  }
  set expected [lindex $scan_lines $index 2]
  if {$length != $expected || !$reached} {
    error "scan: chain$index traces $length flops of $expected and [expr {$reached ? "reaches" : "misses"}] scan_out\[$index\]"
  }
  incr traced $length
}
set scan_total 0
dict for {domain flops} $scan_flops {
  incr scan_total [llength $flops]
}
if {$traced != $scan_total} {
  error "scan: $traced flops traced on the chains, $scan_total scan flops"
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
set scan_report $build_dir/reports/scan_chains.txt
set handle [open $scan_report w]
puts $handle "# chain domain length first last"
foreach line $scan_lines {
  puts $handle [join $line " "]
}
close $handle
puts "scan: $scan_count chains, $scan_total flops, see $scan_report"
