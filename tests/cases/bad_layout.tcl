# ----------------------------------------------------------------
# bad_layout.tcl: damaged database copies for the layout checks
# ----------------------------------------------------------------
# Reads BAD_IN, plants one fault of kind BAD_KIND and writes BAD_OUT.
# The floorplan check must fail on macro and chain, the design report
# on slvt, make pin-order on pin_swap and make lane-report on
# capture_clock.
set kind $::env(BAD_KIND)
read_db $::env(BAD_IN)
set db    [ord::get_db]
set block [ord::get_db_block]

switch -- $kind {
  macro {
    # One SRAM turned upside down
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        puts "[$inst getName] turned to MX"
        break
      }
    }
  }
  chain {
    # The scan input of the thousandth scan flop tied to the scan input
    # port of chain 1, so that its own chain breaks there
    set net [[$block findBTerm "scan_in\[1\]"] getNet]
    set count 0
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      if {[incr count] < 1000} continue
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      puts "[$inst getName]/SI moved to [$net getName]"
      break
    }
  }
  slvt {
    # Two in every five LVT cells swapped for their SLVT twins
    set count 0
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} continue
      if {[incr count] % 5 > 1} continue
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
    puts "$swapped cells swapped to SLVT"
  }
  pin_swap {
    # Two neighbouring TX0 data pins trade places and layers
    set pins {}
    foreach name {tx0_data[200] tx0_data[201]} {
      set bpin  [lindex [[$block findBTerm $name] getBPins] 0]
      set box   [lindex [$bpin getBoxes] 0]
      set dbu   [$block getDbUnitsPerMicron]
      set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set size  [list [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
      lappend pins [list $name [[$box getTechLayer] getName] $x $y $size]
    }
    lassign $pins first second
    foreach pin [list $first $second] place [list $second $first] {
      lassign $place -> layer x y size
      place_pin -pin_name [lindex $pin 0] -layer $layer -location [list $x $y] -pin_size $size -placed_status
      puts "[lindex $pin 0] moved to $layer at ($x, $y)"
    }
  }
  capture_clock {
    # One RX lane 0 capture register taken off its branch and put on the
    # clock net of the lane's elastic buffer storage
    set capture ""
    set storage ""
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {$capture eq "" && [string match u_rx_lane0.capture_data* $name]} {
        set capture $inst
      } elseif {$storage eq "" && [string match u_rx_lane0.g_entry*word_q* $name]} {
        set storage $inst
      }
    }
    set net [[$storage findITerm CLK] getNet]
    set clock [$capture findITerm CLK]
    $clock disconnect
    $clock connect $net
    puts "[$capture getName]/CLK moved to [$net getName]"
  }
  default {
    error "BAD_KIND is '$kind', expected macro, chain, slvt, pin_swap or capture_clock"
  }
}
write_db $::env(BAD_OUT)
