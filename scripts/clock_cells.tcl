# ----------------------------------------------------------------
# clock_cells.tcl: cells of the clock networks, for the power split
# ----------------------------------------------------------------
read_db $::env(CLOCK_CELLS_ODB)
set block [ord::get_db_block]

# Forward from each clock port through every cell that is not a
# register or a macro: buffers, inverters, clock gates, muxes and the
# forwarded TX clocks
set queue {}
foreach port {lclk rx_ck0 rx_ck1 scan_ck} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no clock port $port"
  }
  lappend queue [$bterm getNet]
}
set cells {}
set kinds {}
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} continue
    if {[dict exists $cells [$inst getName]]} continue
    dict set cells [$inst getName] [$master getName]
    dict incr kinds [regsub {x[0-9p]+.*$} [$master getName] {}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
if {![dict size $cells]} {
  error "no clock cells found"
}

set handle [open $::env(CLOCK_CELLS_LIST) w]
dict for {name master} $cells {
  puts $handle "[string map {\\ {}} $name]\t$master"
}
close $handle
puts "clock cells: [dict size $cells] ([lsort -stride 2 -index 0 $kinds])"
