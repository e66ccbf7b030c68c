# ----------------------------------------------------------------
# dump_cells.tcl: instance boxes of a database for the picture
# ----------------------------------------------------------------
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match *TAP* [$master getName]]} continue
  set box  [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set unit [lindex [split [$inst getName] .] 0]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
