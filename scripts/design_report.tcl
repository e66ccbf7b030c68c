# ----------------------------------------------------------------
# design_report.tcl: SLVT share, scan enable, outline and utilization
# ----------------------------------------------------------------
set design_odb    [file normalize $::env(DESIGN_ODB)]
set report_file   $::env(DESIGN_REPORT)
set floorplan_odb [file normalize $::env(FLOW_BUILD)/2_floorplan.odb]
if {[info exists ::env(DESIGN_FLOORPLAN)]} {
  set floorplan_odb [file normalize $::env(DESIGN_FLOORPLAN)]
}

# Targets
set slvt_limit         0.32
set aspect             1.3
set aspect_margin      0.01
set utilization        0.56
set utilization_margin 0.01

set lines    {}
set failures 0
set targets  0

proc line {text} {
  global lines
  lappend lines $text
}

proc verdict {name value target pass} {
  global failures targets
  incr targets
  if {!$pass} {
    incr failures
  }
  line [format "  %-26s %14s  %-24s %s" $name $value $target [expr {$pass ? "PASS" : "FAIL"}]]
}

# Fill and decap are spacers in the kit LEF. Names are matched as well,
# in case a library classes one of them as a core cell.
proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    return 1
  }
  return [regexp -nocase {FILL|DECAP|TAPCELL|ENDCAP} [$master getName]]
}

proc open_block {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$file holds no block"
  }
  return [$chip getBlock]
}

line "tully_tlp design report"
line [format "  %-12s %s" Database $design_odb]
line [format "  %-12s %s" Floorplan $floorplan_odb]
line ""

# ----------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------
set block  [open_block $design_odb]
set counts [dict create L 0 R 0 SL 0 other 0]
set cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
if {$cells == 0} {
  error "no standard cells in $design_odb"
}
set share [expr {double([dict get $counts SL]) / $cells}]

line "SLVT share (fill, decap, tap and end-cap cells left out)"
line [format "  %-26s %14d" "Standard cells" $cells]
foreach {flavor label} {L "LVT cells" R "RVT cells" SL "SLVT cells" other "Other cells"} {
  line [format "  %-26s %14d" $label [dict get $counts $flavor]]
}
verdict "SLVT share" [format "%.2f %%" [expr {100 * $share}]] \
  [format "at most %.0f %%" [expr {100 * $slvt_limit}]] [expr {$share <= $slvt_limit}]
line ""

# ----------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------
# Every SE pin (scan flops and clock gates) must hang on the scan_en port
# through buffers only. With scan_en at 0, as the functional mode holds
# it, no SI pin then reaches a register, and the chains cannot change
# the function. The rtl check does not show this on a stitched netlist
# (run V10).
proc scan_enable_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return "scan_en"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a chain of over 32 buffers"
}

set enables 0
set strays  {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} continue
  incr enables
  set source [scan_enable_source $pin]
  if {$source ne "scan_en"} {
    lappend strays "[$inst getName]/SE from $source"
  }
}
if {$enables == 0} {
  error "no SE pins in $design_odb"
}
line "Scan enable"
line [format "  %-26s %14d" "SE pins" $enables]
verdict "SE pins off scan_en" [llength $strays] "none" [expr {[llength $strays] == 0}]
foreach stray [lrange $strays 0 9] {
  line "    $stray"
}
line ""

# ----------------------------------------------------------------
# Outline and utilization at floorplan
# ----------------------------------------------------------------
# Scan flops are swapped in by the floorplan stage, so its database
# carries the area that sized the core
set block [open_block $floorplan_odb]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if {[$die dx] <= 0 || [$die dy] <= 0 || [$core dx] <= 0 || [$core dy] <= 0} {
  error "$floorplan_odb has no die or core area"
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![physical_only $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0 || $macro_area == 0} {
  error "$floorplan_odb lacks cells or macros"
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used      [expr {($cell_area + $macro_area) / $core_area}]
set ratio     [expr {double([$die dy]) / [$die dx]}]
set um2       [expr {double($dbu) * $dbu}]

line "Outline and utilization at floorplan"
line [format "  %-26s %14s" Die [format "%.2f x %.2f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]
line [format "  %-26s %14s" Core [format "%.2f x %.2f um" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]]
line [format "  %-26s %14.3f" "Core height over width" [expr {double([$core dy]) / [$core dx]}]]
line [format "  %-26s %14.1f" "Cell area (um2)" [expr {$cell_area / $um2}]]
line [format "  %-26s %14.1f" "Macro area (um2)" [expr {$macro_area / $um2}]]
line [format "  %-26s %14.1f" "Core area (um2)" [expr {$core_area / $um2}]]
verdict "Die height over width" [format "%.3f" $ratio] \
  [format "%.1f within %.0f %%" $aspect [expr {100 * $aspect_margin}]] \
  [expr {abs($ratio / $aspect - 1) <= $aspect_margin}]
verdict "Utilization" [format "%.2f %%" [expr {100 * $used}]] \
  [format "%.0f %% within %.0f point" [expr {100 * $utilization}] [expr {100 * $utilization_margin}]] \
  [expr {abs($used - $utilization) <= $utilization_margin}]
line ""

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
if {$failures} {
  line "design_report: $failures of $targets targets missed"
} else {
  line "design_report: pass, $targets targets"
}
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$failures} {
  exit 1
}
