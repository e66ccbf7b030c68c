# ----------------------------------------------------------------
# setup.tcl: libraries, corners and checks for every stage
# ----------------------------------------------------------------
set design    tully_tlp
set build_dir $::env(FLOW_BUILD)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set func_sdc  $::env(FUNC_SDC)

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
file mkdir $build_dir/reports

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set macro_names {fakeram_256x128 fakeram7_2048x39 fakeram7_128x64}
set cell_lefs   {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Slow and fast corners in LVT and SLVT. RVT buffers are loaded for the
# port driver that the constraints name, and are never placed.
proc corner_libs {corner} {
  global lib_dir macro_names
  set tag [dict get {ss SS ff FF} $corner]
  set libs [list $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz]
  foreach vt {LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  # The SRAMs have one typical view, which serves both corners
  foreach macro $macro_names {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_views {} {
  global tech_lef cell_lefs macro_names platform
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
  }
}

# ----------------------------------------------------------------
# Cell use
# ----------------------------------------------------------------
# Platform bars, the Q flop without a scan twin, RVT, and SLVT until
# timing repair asks for it
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

proc restrict_cells {} {
  global barred_cells
  set_dont_use $barred_cells
  set_dont_use *_ASAP7_75t_SL
}

proc allow_slvt {} {
  global barred_cells
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $barred_cells
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------
# M8 and M9 carry only the supply mesh but need a resistance, or the grid
# analysis stops (PSM-0021). Values are the extraction rules'.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-01
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------
# Object queries inside the SDC must match something: a pattern that
# finds nothing stops the flow instead of leaving a constraint unapplied.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set found [uplevel 1 [list ::flow_query::$command {*}$args]]
  if {[llength $found] == 0 && "-quiet" ni $args} {
    error "constraint query '$command $args' matches nothing"
  }
  return $found
}

proc read_constraints {sdc} {
  global strict_queries
  namespace eval ::flow_query {}
  foreach command $strict_queries {
    rename ::$command ::flow_query::$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {uplevel #0 [list source $sdc]} message options]
  foreach command $strict_queries {
    interp alias {} ::$command {}
    rename ::flow_query::$command ::$command
  }
  if {$failed} {
    error "reading $sdc: $message"
  }
}

# Every register input and output port has a timing requirement. The
# forwarded clock pins are clock sources, not data endpoints.
proc check_constrained {stage} {
  global build_dir
  set report $build_dir/reports/${stage}_unconstrained.txt
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  }
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set faults {}
  foreach line [split $text \n] {
    if {[string match "Warning: There are * unconstrained endpoints." $line]} continue
    if {[string trim $line] eq "" || [string trim $line] in $clock_sources} continue
    lappend faults $line
  }
  set handle [open $report w]
  puts $handle $text
  close $handle
  if {[llength $faults]} {
    error "unconstrained endpoints or unclocked registers, see $report"
  }
}

# ----------------------------------------------------------------
# Supply
# ----------------------------------------------------------------
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[$mterm getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
}

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Each macro is placed and fixed inside the core, on the placement grid,
# in R0 or MY, and clear of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set pitch [$site getWidth]
  set macros [find_macros]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$macro getPlacementStatus]"
    }
    if {[$macro getOrient] ni {R0 MY}} {
      lappend faults "$name is [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $pitch != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
          [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] != 9} {
    lappend faults "[llength $macros] macros found, 9 expected"
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
