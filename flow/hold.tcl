# ----------------------------------------------------------------
# hold.tcl: hold repair at FF, in one mode a session
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_wires.tcl

set mode $::env(HOLD_MODE)
set stages {func {5_cts 5_hold_func} shift {5_hold_func 5_hold}}
lassign [dict get $stages $mode] from to

read_db $build_dir/$from.odb
read_corners ff
restrict_cells
set_parasitics
set_flow_routing_layers

# The functional constraints hold scan_en at 0, so the chains' QN-to-SI
# hops are timed only in shift mode, in the second session. Their hold
# buffers sit on the SI branch alone, so functional paths keep their
# timing. The 10 ps margin is for the extraction at sign-off, which can
# take it from a path that the placement estimate sees as met.
set ::clock_tree_built 1
read_constraints [dict get [list func $func_sdc shift $::env(SHIFT_SDC)] $mode]

# With its SE pin held at 1 a clock gate passes no edge in the timer, which
# would leave every register behind a gate untimed in shift. The flow lets
# scan_en go free here, as a tester input like the others; sign-off holds
# it at 1. The functional D pins are then timed on scan_ck too, as
# sign-off times them in shift: across the domains that scan_ck joins and
# from the tester's inputs. Their hold is repaired here with the chain
# hops; left out, 2,271 D pins missed hold at FF in shift (run V2).
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_ck [get_ports scan_en]
  # scan_en itself is constant through a shift, as sign-off holds it: its
  # own hold at the SE and clock gate pins is no check of the chains
  set_false_path -hold -from [get_ports scan_en]
}
estimate_clock_wires
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

connect_supplies
check_supplies
check_constrained $to
save_stage $to
