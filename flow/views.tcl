# ----------------------------------------------------------------
# views.tcl: hand-off views of the routed block
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

set step      $::env(VIEW_STEP)
set odb_file  $::env(VIEW_ODB)
set views_dir $build_dir/views
set spef      $views_dir/$design.spef
file mkdir $views_dir

if {$step ni {layout model}} {
  error "VIEW_STEP is '$step', expected layout or model"
}

read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Parasitics, netlist and abstract
# ----------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every
# corner
if {$step eq "layout"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "extraction of $odb_file wrote no SPEF"
  }

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {FILLER|DECAP|TAPCELL} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$design.v

  # Obstructions follow the shapes, because a layer blocked whole would
  # cover the pins on it as well
  write_abstract_lef $views_dir/$design.lef
  exit
}

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------
# Each mode and corner in a session of its own: with two corners loaded
# the fast model takes clock-to-output delays from the slow corner
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
if {$mode ni {func shift} || $corner ni {ss tt ff}} {
  error "VIEW_MODE '$mode' and VIEW_CORNER '$corner', expected func or shift and ss, tt or ff"
}

# The kit's typical cells carry the same names as the slow ones with TT
# for SS. The SRAMs have their typical view at every corner.
set libs [corner_libs [expr {$corner eq "tt" ? "ss" : $corner}]]
if {$corner eq "tt"} {
  set libs [string map {_SS_ _TT_} $libs]
}
define_corners $corner
foreach lib $libs {
  if {![file exists $lib]} {
    error "no Liberty file $lib for corner $corner"
  }
  read_liberty -corner $corner $lib
}
set_parasitics

# ----------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------
# The port drivers of the constraints are the neighbours' and would
# enter every arc of the model, so they are left out here and the
# integrating level sets its own
set project_sdc [dict get [list func $func_sdc shift $::env(SHIFT_SDC)] $mode]
set model_sdc   $build_dir/objects/${mode}_model.sdc
set handle [open $project_sdc]
set lines  [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
  error "$project_sdc has [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines, expected one"
}
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle

set ::clock_tree_built 1
read_constraints $model_sdc

if {![file exists $spef]} {
  error "no SPEF at $spef"
}
read_spef $spef

# ----------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------
set library ${design}_${mode}_$corner
set lib_file $views_dir/$library.lib
write_timing_model -library_name $library $lib_file

# The SRAMs are timed by their typical view at every corner, so arcs
# through them are estimates. The model says so in its comment.
set handle [open $lib_file]
set text   [read $handle]
close $handle
set note "$design, mode $mode, corner $corner; SRAM macros by their typical view at every corner, so arcs through them are estimates; no arcs to tx_ck0 and tx_ck1"
if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} {
  error "no comment line in $lib_file"
}

# The model writer does not follow the clock inverters to tx_ck0 and
# tx_ck1. It times them against themselves in func and from a zero
# arrival in shift, with values that change from run to run, so their
# arcs are left out and the TX windows stay with the lane report.
set kept    {}
set removed 0
set inside  0
set skip    0
foreach line [split $text \n] {
  if {[regexp {^    pin\("tx_ck[01]"\) \{$} $line]} {
    set inside 1
  } elseif {$inside && $line eq "    \}"} {
    set inside 0
  }
  if {$inside && $line eq "      timing() \{"} {
    set skip 1
    incr removed
  }
  if {$skip} {
    if {$line eq "      \}"} {
      set skip 0
    }
    continue
  }
  lappend kept $line
}
if {$removed != 4} {
  error "$removed arcs found on tx_ck0 and tx_ck1 in $lib_file, expected 4"
}
set handle [open $lib_file w]
puts -nonewline $handle [join $kept \n]
close $handle

# Port budgets count from the mean arrival of the mode's clock at the
# registers. The model holds that insertion inside its arcs, so the
# integrator's constraints move the budgets by it.
set main_clock [dict get {func lclk shift scan_ck} $mode]
set mean [mean_clock_arrival $main_clock]
if {![string is double -strict $mean]} {
  error "no mean arrival of $main_clock ('$mean')"
}
set handle [open $views_dir/$library.mean w]
puts $handle [format "%s %s %s %.1f" $mode $corner $main_clock $mean]
close $handle
