# ----------------------------------------------------------------
# bad_layout.tcl: damaged database copies for the layout checks
# ----------------------------------------------------------------
# Reads BAD_IN, plants one fault of kind BAD_KIND and writes BAD_OUT.
# The floorplan check must fail on macro and chain, the design report
# on slvt.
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
  default {
    error "BAD_KIND is '$kind', expected macro, chain or slvt"
  }
}
write_db $::env(BAD_OUT)
