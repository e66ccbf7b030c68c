# ----------------------------------------------------------------
# eco_fix.tcl: delay cells for the last hold misses
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl
source [file dirname [info script]]/net_names.tcl

# The ECO route moves every wire, and the hold slack that its repair
# left took up to 7.5 ps from it (run E10: -6.9 ps at FF in func and
# -7.7 ps in shift). Each endpoint still under the margin here gets a
# delay buffer in front of its pin, timed at FF alone in each mode as
# sign-off times it, and only the nets of those buffers are routed.
# Slew at SS comes first, for the few nets that the route took on a
# detour (run E13: 4 pins over after the threshold swaps).
set step $::env(ECO_STEP)
set steps {
  slew  {6_eco_swap      6_eco_fix_slew  ss}
  func  {6_eco_fix_slew  6_eco_fix_func  ff}
  shift {6_eco_fix_func  6_eco_fix_shift ff}
  route {6_eco_fix_shift 6_eco_fix       ss}
}
if {![dict exists $steps $step]} {
  error "ECO_STEP is '$step', expected one of [dict keys $steps]"
}
lassign [dict get $steps $step] from to corner

read_db $build_dir/$from.odb
read_corners $corner
restrict_cells
set_parasitics
set_flow_routing_layers
set block [ord::get_db_block]
rename_instance_nets

# ----------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------
if {$step eq "route"} {
  # A routed net beside a new cell can lose its pin's access point
  # (DRT-1231 on a scan enable pin in run E13). The step then lists that
  # net in ECO_REROUTE_FILE and exits with status 3, and make runs it
  # again with the listed nets' wires removed and their guides kept.
  set reroute_file $::env(ECO_REROUTE_FILE)
  set reroute {}
  if {[file exists $reroute_file]} {
    set handle [open $reroute_file]
    set reroute [split [string trim [read $handle]] \n]
    close $handle
  }
  foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$reroute_file names no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # The router takes every net that has a guide and would route the
  # routed nets again over their own wires, so those lose their guides
  set cleared 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      if {[llength [$net getGuides]]} {
        $net clearGuides
        incr cleared
      }
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      error "net [$net getName] has neither wires nor a guide"
    }
    incr unrouted
  }
  puts "nets to route: $unrouted, of them listed after a stop: [llength $reroute]; routed nets without their guides: $cleared"

  set attempt_log $build_dir/reports/${to}_attempt.log
  utl::teeFileBegin $attempt_log
  set failed [catch {
    detailed_route \
      -output_drc $build_dir/reports/${to}_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  utl::teeFileEnd
  if {$failed} {
    set handle [open $attempt_log]
    set text [read $handle]
    close $handle
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "detailed route: $message"
    }
    # The router prints the name with its brackets escaped, as the
    # database may hold it
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "detailed route: no instance $inst_name"
    }
    set name [[[$inst findITerm $term_name] getNet] getName]
    if {$name in $reroute} {
      error "detailed route: $pin_name has no access point with its net $name unrouted"
    }
    puts "route stopped at $pin_name; net $name is routed again in the next session"
    set handle [open $reroute_file a]
    puts $handle $name
    close $handle
    exit 3
  }
  check_antennas -report_file $build_dir/reports/${to}_antennas.rpt
  check_supplies
  save_stage $to
  exit
}

# ----------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------
set ::clock_tree_built 1
read_constraints [dict get [list slew $func_sdc func $func_sdc shift $::env(SHIFT_SDC)] $step]

# Extraction drops the router's patches from the wires, so the SPEF of
# the input database comes from a session of its own. Nets without
# wires, the last step's new ones, keep placement estimates.
estimate_parasitics -placement
set spef $build_dir/objects/$from.spef
file delete $spef
exec env EXTRACT_ODB=$build_dir/$from.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "extraction of $from wrote no SPEF"
}
read_spef -corner $corner $spef

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_before [$net getName] [net_pins $net]
}
global_route -start_incremental

# ----------------------------------------------------------------
# Slew at SS
# ----------------------------------------------------------------
proc slew_count {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set handle [open $file]
  set count [regexp -all VIOLATED [read $handle]]
  close $handle
  return $count
}

if {$step eq "slew"} {
  set report $build_dir/reports/${to}.txt
  puts "pins over the slew or capacitance limit: [slew_count $report]"
  allow_slvt
  repair_design -slew_margin 5
  puts "pins over the slew or capacitance limit after repair: [slew_count $report]"
  puts [format "setup at SS: worst %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
}

# ----------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------
if {$step ne "slew"} {
  puts [format "before: worst hold slack %.1f ps, total %.1f ps" [worst_slack -min] [total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/${to}_before.txt

  # The margin covers the route of the two nets at each new buffer. An
  # endpoint is left as it is where setup at FF has less than 300 ps,
  # since a buffer there could cost setup at SS. A buffer adds 6 to 10
  # ps at FF, and an SRAM data pin at -40.8 ps needed six (run E13).
  set margin      3
  set setup_floor 300
  set added       0
  set skipped     {}
  for {set round 0} {$round < 8} {incr round} {
    # Path ends go stale at the first change, so the pins and slacks are
    # taken first
    set misses {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      lappend misses [get_property $end endpoint] [get_property $end slack]
    }
    set fixable 0
    foreach {pin slack} $misses {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} {
        error "hold slack under the margin at port $name"
      }
      set setup [get_property $pin slack_max]
      if {$setup < $setup_floor} {
        lappend skipped $name
        continue
      }
      incr added
      incr fixable
      puts [format "delay buffer %d at %s: hold %.1f ps, setup at FF %.1f ps" $added $name $slack $setup]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name eco_fix_${step}_delay$added -net_name eco_fix_${step}_delay${added}_net
    }
    if {!$fixable} break
  }
  puts "delay buffers: $added; endpoints left for setup: [lsort -unique $skipped]"
  puts [format "after: worst hold slack %.1f ps, total %.1f ps" [worst_slack -min] [total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/${to}_after.txt
}

# ----------------------------------------------------------------
# Placement and wires
# ----------------------------------------------------------------
# Cells that the repair left alone are locked, so that legalization
# moves only the new and resized ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells and nets whose pins changed lose
# their wires and get a guide. A threshold swap keeps the outline and
# pins, so its nets keep their wires.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master_name {}]
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$location eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "nets to route again: [dict size $touched] ($rewired had wires)"

connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/reports/${to}_congestion.rpt
check_supplies
save_stage $to
