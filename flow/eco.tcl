# ----------------------------------------------------------------
# eco.tcl: timing repair on the routed block
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl
source [file dirname [info script]]/net_names.tcl

# Hold at FF in func, the scan clock legs, hold at SS and FF in shift,
# setup at SS in func, then hold again in both modes; eco_route.tcl then
# routes the nets that these changed. The steps work on extracted wires
# and leave the nets that they change without wires, which the next
# steps time on placement estimates. Hold comes first: after a setup
# step whose nets had no wire delay, hold repair took 203 endpoints at
# FF for misses, against 15 on the routed layout (run E5). The setup
# step's buffers take load off flops that also drive hold paths, so
# hold is repaired once more after it (run E15: an SRAM data pin went
# from +25.8 to -12.8 ps at FF when its flop's other loads were
# buffered).
set step $::env(ECO_STEP)
set steps {
  hold_func  {6_route          6_eco_hold_func  ff      func}
  legs       {6_eco_hold_func  6_eco_legs       {ss ff} shift}
  hold_shift {6_eco_legs       6_eco_hold_shift {ss ff} shift}
  setup      {6_eco_hold_shift 6_eco_setup      ss      func}
  late_func  {6_eco_setup      6_eco_late_func  ff      func}
  late_shift {6_eco_late_func  6_eco_late_shift {ss ff} shift}
}
if {![dict exists $steps $step]} {
  error "ECO_STEP is '$step', expected one of [dict keys $steps]"
}
lassign [dict get $steps $step] from to corners mode

read_db $build_dir/$from.odb
read_corners $corners
restrict_cells
set_parasitics
set_flow_routing_layers
set block [ord::get_db_block]

# Before extraction: a net with an instance's name loses its nodes in
# the SPEF (STA-1652 on every lclk leaf net in the first try)
rename_instance_nets

set ::clock_tree_built 1
read_constraints [dict get [list func $func_sdc shift $::env(SHIFT_SDC)] $mode]

# As in the hold stage: scan_en goes free in shift, and the chain hops
# and the functional D pins are repaired
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_ck [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# Extraction drops the router's patches from the wires, so a database
# that is written afterwards loses them. The repair steps read the SPEF
# of their input database from a session of its own.
set flow_dir [file dirname [info script]]

proc read_extracted {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc extract_apart {odb spef} {
  global flow_dir
  file delete $spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $flow_dir/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "extraction of $odb wrote no SPEF"
  }
  read_extracted $spef
}

proc slack_line {when check} {
  return [format "%s: worst %s slack %.1f ps, total %.1f ps" $when \
    [dict get {max setup min hold} $check] [worst_slack -$check] [total_negative_slack -$check]]
}

# ----------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------
# Nets that the repair adds or changes lose their SPEF parasitics and,
# without an estimate, have no wire at all (trial E8: 0 fF on a new 52
# um net, and its driver sized for that). Placement estimates come first
# and the SPEF replaces them on every routed net. The leg step removes
# cells and nets outside the resizer, which leaves its estimates
# inconsistent (EST-0104 in run E9), so it repairs nothing and reads
# the SPEF alone.
if {$step ne "legs"} {
  estimate_parasitics -placement
}
extract_apart $build_dir/$from.odb $build_dir/objects/$from.spef

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets without wires: $unrouted"

set check [expr {$step eq "setup" ? "max" : "min"}]
puts [slack_line "before" $check]
report_checks -path_delay $check -group_path_count 5 -format end > $build_dir/reports/${to}_before.txt

# Cells and net connections before the repair. Pin swaps and gate
# clones change a net's pins without moving a cell.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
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
# Scan clock legs
# ----------------------------------------------------------------
# The tree stage sets each RX mux's scan leg on estimated wires. Here the
# leg is cut short, or its buffers swapped to SLVT, where that brings the
# RX domain's mean scan_ck arrival closest to lclk's at both corners on
# the extracted wires: late arrivals give SS and early ones FF. The
# buffers' delays are measured once in each flavour and the choice is
# made from their sums.
proc mean_arrival {pins key} {
  set total 0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_$key]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc pin_arrival {inst pin key} {
  return [get_property [sta::find_pin [$inst getName]/$pin] arrival_$key]
}

proc leg_delays {legs} {
  set delays {}
  foreach leg $legs {
    set row {}
    foreach key {max_rise min_rise} {
      lappend row [expr {[pin_arrival $leg Y $key] - [pin_arrival $leg A $key]}]
    }
    lappend delays $row
  }
  return $delays
}

if {$step eq "legs"} {
  set fast_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  set domains {}
  foreach {domain mux} {lclk u_lclk_mux rx_ck0 u_rx_ck0_mux rx_ck1 u_rx_ck1_mux} {
    dict set domains $domain [register_pins [[[$block findInst $mux.u_mux] findITerm Y] getNet]]
  }
  foreach lane {0 1} {
    # Leg buffers from the scan_ck side to the mux's scan input
    set input [[$block findInst u_rx_ck${lane}_mux.u_mux] findITerm B1]
    set legs  {}
    set net   [$input getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match rx${lane}_scan_leg* [[$driver getInst] getName]]} break
      set legs [linsert $legs 0 [$driver getInst]]
      set net  [[[$driver getInst] findITerm A] getNet]
    }
    set count [llength $legs]

    set offset {}
    foreach key {max_rise min_rise} {
      lappend offset [expr {[mean_arrival [dict get $domains rx_ck$lane] $key] -
                            [mean_arrival [dict get $domains lclk] $key]}]
    }
    # The tree stage marks the leg buffers dont_touch against the repairs
    foreach leg $legs {
      $leg setDoNotTouch 0
    }
    set slow_delays [leg_delays $legs]
    set masters {}
    foreach leg $legs {
      lappend masters [$leg getMaster]
      $leg swapMaster $fast_master
    }
    set fast_delays [leg_delays $legs]
    foreach leg $legs master $masters {
      $leg swapMaster $master
    }

    # Keep the first 'kept' buffers, of which the last 'fast' are SLVT
    set best ""
    for {set kept 0} {$kept <= $count} {incr kept} {
      for {set fast 0} {$fast <= $kept} {incr fast} {
        set worst 0
        set result {}
        foreach index {0 1} {
          set value [lindex $offset $index]
          for {set leg $kept} {$leg < $count} {incr leg} {
            set value [expr {$value - [lindex $slow_delays $leg $index]}]
          }
          for {set leg [expr {$kept - $fast}]} {$leg < $kept} {incr leg} {
            set value [expr {$value - [lindex $slow_delays $leg $index] + [lindex $fast_delays $leg $index]}]
          }
          lappend result $value
          set worst [expr {max($worst, abs($value))}]
        }
        if {$best eq "" || $worst < $best - 0.5} {
          set best   $worst
          set choice [list $kept $fast {*}$result]
        }
      }
    }
    lassign $choice kept fast
    if {$kept < $count} {
      set feed [[[lindex $legs $kept] findITerm A] getNet]
      $input disconnect
      $input connect $feed
      foreach leg [lrange $legs $kept end] {
        set output [[$leg findITerm Y] getNet]
        odb::dbInst_destroy $leg
        if {[llength [$output getITerms]] == 0} {
          odb::dbNet_destroy $output
        }
      }
    }
    foreach leg [lrange $legs 0 [expr {$kept - 1}]] {
      if {$leg in [lrange $legs [expr {$kept - $fast}] end]} {
        $leg swapMaster $fast_master
      }
      $leg setDoNotTouch 1
    }
    set now {}
    foreach key {max_rise min_rise} {
      lappend now [expr {[mean_arrival [dict get $domains rx_ck$lane] $key] -
                         [mean_arrival [dict get $domains lclk] $key]}]
    }
    puts [format "rx_ck%d scan leg: %d of %d buffers kept, %d in SLVT; offset from lclk %+.1f/%+.1f ps (SS/FF) before, %+.1f/%+.1f planned, %+.1f/%+.1f after" \
      $lane $kept $count $fast {*}$offset {*}[lrange $choice 2 3] {*}$now]
  }
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
if {$step eq "setup"} {
  # Synthesis leaves one tie cell of each kind for the whole block, and
  # the TIELO net reached 60 pins across the die with 1.33 ns of slew
  # (run V14). Every load gets a tie cell of its own beside it. The split
  # leaves the estimator inconsistent (EST-0104 in run E10), so the
  # estimates and the SPEF are read again after it.
  foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
    repair_tie_fanout -separation 1 $library/$tie
  }
  estimate_parasitics -placement
  read_extracted $build_dir/objects/$from.spef

  # Slew and capacitance on the extracted wires next: run V11 found 926
  # pins over the slew limit at SS on the routed layout of run R22. The
  # margin covers the detours that the new nets take once routed.
  repair_design -slew_margin 10
  set report $build_dir/reports/${to}_slew.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  puts "pins over the slew or capacitance limit after repair: [regexp -all VIOLATED [read $handle]]"
  close $handle

  # The resizer buffers a net from its estimated wire, and a net whose
  # routed wire is far more resistive keeps its miss (run E15: a buffer
  # tree leaf of 16 loads over 70 um read 309.5 ps at its far load on
  # R25's route and 348.0 ps after the route of every net, against 320).
  # Loads still over 85% of the limit get a buffer at their centre, one
  # for each net. The tighter limit holds only for this search.
  set_max_transition 272 [current_design]
  set split_report $build_dir/reports/${to}_slew_split.txt
  report_check_types -max_slew -violators > $split_report
  set_max_transition 100000 [current_design]
  set split_loads {}
  set handle [open $split_report]
  foreach line [split [read $handle] \n] {
    if {![string match "*(VIOLATED)" $line] || ![regexp {^\s*(\S+)} $line -> name]} continue
    # Output ports are listed too, and are left to the port buffers
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    if {[get_property $pin direction] ne "input" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict lappend split_loads [get_full_name $net] $pin
  }
  close $handle
  set split 0
  dict for {net_name pins} $split_loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set x [expr {$x + [lindex $location 0] / 1000.0}]
      set y [expr {$y + [lindex $location 1] / 1000.0}]
    }
    incr split
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]] \
      -buffer_name eco_slew_split$split -net_name eco_slew_split${split}_net
  }
  puts "nets split for slew: $split, loads moved: [llength [concat {*}[dict values $split_loads]]]"
  allow_slvt
  # Buffer removal is left out so that the hold buffers stay
  repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal
} elseif {$step ne "legs"} {
  # The route of every net took up to 7.5 ps from the repaired hold
  # slack (run E10: +0.6 ps unrouted, -6.9 ps at FF routed). A margin of
  # 10 ps cost 0.2% of area in func at FF (trial E11).
  repair_timing -hold -hold_margin 10

  # The repair can leave a few endpoints (RSZ-0064: one register at -6.2
  # ps in run R23). Each gets a buffer in front of its pin, up to three
  # rounds, until no hold slack is negative.
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
    if {![llength $ends]} break
    foreach end $ends {
      set pin [get_property $end endpoint]
      if {[string first / [get_full_name $pin]] < 0} {
        error "hold miss at port [get_full_name $pin] after repair"
      }
      incr added
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name eco_${step}_delay$added -net_name eco_${step}_delay${added}_net
    }
  }
  puts "delay buffers in front of endpoints that the repair left: $added"
}
puts [slack_line "repaired, changed nets unrouted" $check]

# Cells that the repair left alone are locked, so that legalization
# moves only the new and resized ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every added, resized or moved cell lose their wires. A swap
# between threshold flavours keeps the cell's outline and pins, so its
# nets keep theirs.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master_name {}]
}
set touched {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$location eq [$inst getLocation]} {
      if {$master eq [[$inst getMaster] getName]} continue
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]]} {
        incr swapped
        continue
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets whose pins changed
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "cells swapped in place: $swapped, nets to route again: [dict size $touched] ($rewired had wires)"

connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/reports/${to}_congestion.rpt
check_supplies
save_stage $to
