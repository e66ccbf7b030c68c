# ----------------------------------------------------------------
# eco_swap.tcl: threshold swaps on the routed ECO database
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl
source [file dirname [info script]]/net_names.tcl

# The route of the ECO stage moves every wire, and the repair's last
# picoseconds go with it (run E10: setup -13.8 ps at 12 endpoints and
# 26 pins over the slew limit at SS). A cell swapped between threshold
# flavours keeps its outline and pins, so this step closes what is left
# with LVT to SLVT swaps alone and the routed wires stay as they are.
# ----------------------------------------------------------------
# Swaps applied to the routed database
# ----------------------------------------------------------------
# A master swap under the incremental global route, which the resizer
# needs, drops the wires of the cell's nets (run V18: 89 nets open after
# 40 swaps). The swaps are therefore decided below and applied here, in
# a session of its own without the global router.
if {[info exists ::env(SWAP_LIST)]} {
  read_db $build_dir/6_eco_vias.odb
  set block [ord::get_db_block]
  set handle [open $::env(SWAP_LIST)]
  set swaps [split [string trim [read $handle]] \n]
  close $handle
  foreach line $swaps {
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "swap list names $name $master_name, which is not found"
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
      error "swap of $name to $master_name changes its outline"
    }
    $inst swapMaster $master
  }

  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  if {$open} {
    error "$open signal nets without wires after [llength $swaps] swaps"
  }
  puts "swaps applied: [llength $swaps], signal nets without wires: 0"
  save_stage 6_eco_swap
  exit
}

read_db $build_dir/6_eco_vias.odb
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# One corner: with SS and FF in one session the forwarded TX clocks mix
# their latencies (setup -144.0 ps at the TX ports in the first try)
read_corners ss
restrict_cells
set_parasitics
set_flow_routing_layers
set block [ord::get_db_block]
rename_instance_nets

set ::clock_tree_built 1
read_constraints $func_sdc
read_spef -corner ss $build_dir/objects/6_eco.spef

# The resizer's callbacks need the global router's state
global_route -start_incremental

proc flavour {inst suffix} {
  set name [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] _ASAP7_75t_$suffix]
  return [[ord::get_db] findMaster $name]
}

proc slack_line {when} {
  return [format "%s: setup SS %.1f ps, total %.1f ps" $when \
    [worst_slack -max] [total_negative_slack -max]]
}

puts [slack_line "before"]

# ----------------------------------------------------------------
# Setup
# ----------------------------------------------------------------
allow_slvt
repair_timing -setup -setup_margin 3 -sequence vt_swap -skip_buffer_removal

# The resizer also sizes a cell up where it is already SLVT (run E15:
# AO21x1 to AO21x2, 54 nm wider, under its routed wires). Such a change
# goes back to the cell's own size, in its fastest flavour.
proc stem {master_name} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master_name {}]
}

set resized_back 0
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  if {[stem $before] eq [stem [[$inst getMaster] getName]]} continue
  set fastest [[ord::get_db] findMaster [stem $before]_ASAP7_75t_SL]
  if {$fastest eq "NULL"} {
    error "[$inst getName] was resized from $before, which has no SLVT flavour"
  }
  $inst swapMaster $fastest
  incr resized_back
}
puts "size changes taken back: $resized_back"

# ----------------------------------------------------------------
# Slew
# ----------------------------------------------------------------
# Each net over the limit at SS gets an SLVT driver, whose stronger
# output brings the edge back under the limit where it was a few
# percent over
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      lappend pins $name
    }
  }
  close $handle
  return [lsort -unique $pins]
}

set slew_file $build_dir/reports/6_eco_swap_slew.txt
set swapped_drivers 0
foreach name [slew_violators $slew_file] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slew report names pin $name, which is not found"
  }
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set fast [flavour $inst SL]
  if {$fast eq "NULL"} continue
  $inst swapMaster $fast
  incr swapped_drivers
}
puts "drivers swapped to SLVT for slew: $swapped_drivers, pins still over: [llength [slew_violators $slew_file]]"

puts [slack_line "after the swaps"]
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/6_eco_swap_setup_ss.txt
check_placement

set swap_list $build_dir/objects/6_eco_swap.txt
set handle [open $swap_list w]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict get $masters_before [$inst getName]] ne $master_name} {
    puts $handle [list [$inst getName] $master_name]
  }
}
close $handle
exec env SWAP_LIST=$swap_list openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  [info script] >@ stdout 2>@ stderr
