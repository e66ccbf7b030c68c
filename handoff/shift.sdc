# ----------------------------------------------------------------
# shift.sdc: integrator's shift mode constraints of tully_tlp (ps)
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Corner
# ----------------------------------------------------------------
# Port budgets count from the mean arrival of the clock at the block's
# registers. The timing models hold that insertion inside their arcs,
# so each budget at the pins is moved by the mean arrival that the
# model of the corner was written with.
if {![info exists tully_tlp_corner] || $tully_tlp_corner ni {ss tt ff}} {
  error "set tully_tlp_corner to ss, tt or ff before reading shift.sdc"
}
set scan_ck_mean [dict get {ss 357.9 tt 287.7 ff 249.4} $tully_tlp_corner]

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------
create_clock -name scan_ck -period 10000 [get_ports scan_ck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------
# Test mode: the three clock muxes pass scan_ck to every register, and the
# domain resets follow their pins instead of the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Shift: scan flops take SI, and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------
# The integrating level sets its own drivers, loads and derates.
# The block's 5% derates and the 10% on the SRAMs are inside the
# timing models.

# ----------------------------------------------------------------
# scan_ck: every port
# ----------------------------------------------------------------
# Inputs and outputs take 40% of the shift period at the mean clock arrival

set shift_inputs [get_ports -filter "direction == input" {lclk lrst_n req_* cpl_* rx* scan_in*}]
set_input_delay -clock scan_ck -max [expr {4000 + $scan_ck_mean}] $shift_inputs
set_input_delay -clock scan_ck -min $scan_ck_mean $shift_inputs

set shift_outputs [all_outputs]
set_output_delay -clock scan_ck -max [expr {4000 - $scan_ck_mean}] $shift_outputs
set_output_delay -clock scan_ck -min [expr {-$scan_ck_mean}] $shift_outputs
