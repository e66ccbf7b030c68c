# ----------------------------------------------------------------
# shift.sdc: scan shift constraints (ps, fF)
# ----------------------------------------------------------------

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# scan_ck: every port
# ----------------------------------------------------------------
# Inputs and outputs take 40% of the shift period at the mean clock arrival
set tester [at_mean_arrival scan_ck]

set shift_inputs [get_ports -filter "direction == input" {lclk lrst_n req_* cpl_* rx* scan_in*}]
set_input_delay  {*}$tester -max 4000 $shift_inputs
set_input_delay  {*}$tester -min 0    $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$tester -max 4000 $shift_outputs
set_output_delay {*}$tester -min 0    $shift_outputs
