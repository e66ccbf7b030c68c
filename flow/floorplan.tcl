# ----------------------------------------------------------------
# floorplan.tcl: core, scan flops, macros, pins and taps
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_views
read_corners ss
read_verilog $build_dir/1_synth.v
link_design $design
restrict_cells
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------
# ABC buffers every high fanout net without knowing where its loads will
# sit, so its buffers are removed here and repair rebuilds the trees from
# the placement. The forwarded clock chains are kept as written.
set forward_cells {}
foreach inst [$block getInsts] {
  if {[string match u_tx_lane*.u_clock_forward.* [$inst getName]]} {
    lappend forward_cells $inst
    $inst setDoNotTouch 1
  }
}
remove_buffers

# Supplies skip cells marked so, and placement marks them again
foreach inst $forward_cells {
  $inst setDoNotTouch 0
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------
# Core size
# ----------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive, so the area that sizes
# the core is counted with the scan flops in place
proc scan_master {master_name} {
  global db
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return ""
  }
  return [$db findMaster SDFHx${drive}_$suffix]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan   [scan_master [$master getName]]
  if {$scan ne ""} {
    set master $scan
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.56
set aspect      1.3
set site        [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# Macro rows sit on a 2.16 um grid, which is eight rows and 45 M4 tracks,
# so that every macro pin lies on an M4 track
set macro_grid  2.16

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$macro_grid * round($aspect * $core_width / $macro_grid)}]

# The frozen netlist's core is the largest the block may take, since the
# die must not grow past it. Later RTL growth raises the utilization
# instead: the RTL of the packer's cones fills this core to 56.7%.
set largest_core {234.846 304.56}
if {$core_width > [lindex $largest_core 0]} {
  lassign $largest_core core_width core_height
}
set margin_x    [expr {$macro_grid}]
set margin_y    [expr {2 * $macro_grid}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------
# Until the chains are stitched after global placement, SI shares the D
# net and SE takes scan_en, so every flop captures D in any mode
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set scan [scan_master [[$inst getMaster] getName]]
  if {$scan eq ""} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
# Roles by master and hierarchy: the tag state is the only 2048x39, the
# NP headers the two 128x64, the free list the 256x128 in the tag
# allocator, and the posted header the 256x128 whose name holds "hdr"
set roles {}
foreach macro [find_macros] {
  set name   [$macro getName]
  set master [[$macro getMaster] getName]
  if {$master eq "fakeram7_2048x39"} {
    dict lappend roles tag $macro
  } elseif {$master eq "fakeram7_128x64"} {
    dict lappend roles nph $macro
  } elseif {[string match *u_tag_allocator* $name]} {
    dict lappend roles free $macro
  } elseif {[string match -nocase *hdr* $name]} {
    dict lappend roles phdr $macro
  } else {
    dict lappend roles pdat $macro
  }
}
foreach {role count} {tag 1 nph 2 free 1 phdr 1 pdat 4} {
  if {![dict exists $roles $role] || [llength [dict get $roles $role]] != $count} {
    error "expected $count $role macro(s)"
  }
}

proc by_name {macros} {
  set named {}
  foreach macro $macros {
    lappend named [list [$macro getName] $macro]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc macro_size {macro} {
  global dbu
  set master [$macro getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Positions count from the core origin; x snaps to the site grid and y to
# the macro grid
proc put_macro {macro x y orientation} {
  global margin_x margin_y site_width macro_grid
  set x [expr {$margin_x + $site_width * round($x / $site_width)}]
  set y [expr {$margin_y + $macro_grid * floor($y / $macro_grid + 1e-6)}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
}

set stack_gap 2.16

# Tag state on the south edge, pins west toward the response logic
set tag [dict get $roles tag]
lassign [macro_size $tag] tag_width tag_height
put_macro $tag [expr {0.14 * $core_width}] 0 R0

# NP headers stacked above it, pins west toward the intake
set y [expr {$macro_grid * ceil(($tag_height + $stack_gap) / $macro_grid)}]
foreach nph [by_name [dict get $roles nph]] {
  lassign [macro_size $nph] width height
  put_macro $nph [expr {0.14 * $core_width}] $y R0
  set y [expr {$macro_grid * ceil(($y + $height + $stack_gap) / $macro_grid)}]
}

# Free list on the south edge, pins east toward the tag allocator
set free [dict get $roles free]
put_macro $free [expr {0.27 * $core_width}] 0 MY

# Posted header on the north edge, pins west toward the intake and issue
set phdr [dict get $roles phdr]
lassign [macro_size $phdr] width height
put_macro $phdr [expr {0.39 * $core_width}] [expr {$core_height - $height}] R0

# Posted payload in two columns facing a 14 um register channel: PDAT0
# over PDAT2 in MY on the west, PDAT1 over PDAT3 in R0 on the east
set channel 14.0
lassign [by_name [dict get $roles pdat]] pdat0 pdat1 pdat2 pdat3
lassign [macro_size $pdat0] pdat_width pdat_height
set west_x  [expr {0.50 * $core_width}]
set east_x  [expr {$site_width * ceil(($west_x + $pdat_width + $channel) / $site_width)}]
set upper_y [expr {$core_height - $pdat_height}]
set lower_y [expr {$macro_grid * floor(($upper_y - $pdat_height - $stack_gap) / $macro_grid)}]
put_macro $pdat0 $west_x $upper_y MY
put_macro $pdat2 $west_x $lower_y MY
put_macro $pdat1 $east_x $upper_y R0
put_macro $pdat3 $east_x $lower_y R0

foreach macro [find_macros] {
  $macro setPlacementStatus FIRM
}
check_macros

# ----------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------
# A narrow keep-out all round, and a wider one on the pin face for the
# SRAM input hold buffers. R0 has its pins on the west face, MY on the east.
set keepout     1.08
set pin_keepout 2.16

proc add_blockage {x1 y1 x2 y2} {
  global block
  set core [$block getCoreArea]
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  }
}

foreach macro [find_macros] {
  set box  [$macro getBBox]
  set west [um $keepout]
  set east [um $keepout]
  if {[$macro getOrient] eq "R0"} {
    set west [um $pin_keepout]
  } else {
    set east [um $pin_keepout]
  }
  add_blockage [expr {[$box xMin] - $west}] [expr {[$box yMin] - [um $keepout]}] \
               [expr {[$box xMax] + $east}] [expr {[$box yMax] + [um $keepout]}]
}

# A gap narrower than 14 um between two macros that face it with no pins
# gets no tap cells, so it is closed to placement
set min_gap [um 14.0]
foreach macro [find_macros] {
  foreach other [find_macros] {
    set left  [$macro getBBox]
    set right [$other getBBox]
    set gap   [expr {[$right xMin] - [$left xMax]}]
    if {$gap <= 0 || $gap >= $min_gap} continue
    if {[$left yMin] >= [$right yMax] || [$right yMin] >= [$left yMax]} continue
    if {[$macro getOrient] eq "MY" || [$other getOrient] eq "R0"} continue
    add_blockage [$left xMax] [expr {max([$left yMin], [$right yMin])}] \
                 [$right xMin] [expr {min([$left yMax], [$right yMax])}]
  }
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
# Each group is spread evenly over its span, alternating between the
# edge's two layers, each pin on a track
set tracks {
  M4 {0.012 0.048} M6 {0.016 0.064}
  M5 {0.012 0.048} M7 {0.016 0.064}
}
set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_depth 0.3

# A plain name takes the port or every bit of the bus, a pattern with *
# every port it matches
proc port_bits {patterns} {
  global block
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first * $pattern] >= 0} {
        set match [string match $pattern $name]
      } else {
        set match [expr {[lindex [split $name \[] 0] eq $pattern}]
      }
      if {$match} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend bits {*}[lsort -dictionary -decreasing $found]
  }
  return $bits
}

# Spans are fractions of the core's side, north or west first
proc place_group {pins edge from to layers} {
  global tracks pin_width pin_depth die_width die_height
  global margin_x margin_y core_width core_height
  set count [llength $pins]
  if {$edge in {west east}} {
    set length $core_height
    set origin $margin_y
  } else {
    set length $core_width
    set origin $margin_x
  }
  set step  [expr {($to - $from) * $length / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch
    set along [expr {($from * $length) + ($index + 0.5) * $step}]
    if {$edge in {west east}} {
      set along [expr {$length - $along}]
    }
    set along [expr {$origin + $along}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    set width [dict get $pin_width $layer]
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2}] $along]
              set size [list $pin_depth $width] }
      east  { set location [list [expr {$die_width - $pin_depth / 2}] $along]
              set size [list $pin_depth $width] }
      north { set location [list $along [expr {$die_height - $pin_depth / 2}]]
              set size [list $width $pin_depth] }
      south { set location [list $along [expr {$pin_depth / 2}]]
              set size [list $width $pin_depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# West: requests on the upper 55%, responses on the lower 45%
place_group [port_bits {req_valid req_ready req_kind* req_len* req_last req_id* req_addr* req_be* req_data*}] \
  west 0.00 0.55 {M4 M6}
place_group [port_bits {rsp_valid rsp_last rsp_error rsp_id* rsp_offset* rsp_data*}] \
  west 0.55 1.00 {M4 M6}

# North: completion headers above the slots, data above the packer
place_group [port_bits {cpl_hdr_valid cpl_hdr_ready cpl_grant_valid cpl_grant_handle cpl_data_valid cpl_hdr}] \
  north 0.24 0.40 {M5 M7}
place_group [port_bits {cpl_data}] north 0.78 1.00 {M5 M7}

# East, north first: each lane with its clock at the middle of its group,
# and lclk with lrst_n between the TX and RX lanes
set east_groups {}
foreach lane {0 1} {
  set bits [port_bits [list tx${lane}_ctrl* tx${lane}_data*]]
  set half [expr {[llength $bits] / 2}]
  lappend east_groups [linsert $bits $half tx_ck$lane]
}
lappend east_groups {lclk lrst_n}
foreach lane {0 1} {
  set bits [port_bits [list rx${lane}_ctrl* rx${lane}_data*]]
  set half [expr {[llength $bits] / 2}]
  lappend east_groups [concat [linsert $bits $half rx_ck$lane] rx_rst${lane}_n]
}
set total 0
foreach group $east_groups {
  incr total [llength $group]
}
set from 0.0
foreach group $east_groups {
  set to [expr {$from + double([llength $group]) / $total}]
  place_group $group east $from $to {M4 M6}
  set from $to
}

# South: test ports
place_group [port_bits {test_mode scan_en scan_ck scan_in* scan_out*}] south 0.30 0.70 {M5}

# ----------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------
# Rows are cut at every keep-out and macro, so that the end caps sit
# outside the blockages. Pieces shorter than 2.16 um are dropped.
set min_piece [um 2.16]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [$row getSite]
  set step [$site getWidth]
  set cuts {}
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    if {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      lappend cuts [list [$other xMin] [$other xMax]]
    }
  }
  if {![llength $cuts]} continue
  set pieces {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut left right
    if {$left > $start} {
      lappend pieces [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < [$box xMax]} {
    lappend pieces [list $start [$box xMax]]
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set origin [$box xMin]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set left  [expr {$origin + $step * int(ceil(double($left - $origin) / $step))}]
    set sites [expr {($right - $left) / $step}]
    if {$sites * $step < $min_piece} continue
    odb::dbRow_create $block ${name}_$index $site $left $y $orient HORIZONTAL $sites $step
    incr index
  }
}

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 \
  -halo_width_y 0

connect_supplies
check_supplies
save_stage 2_floorplan
