# ----------------------------------------------------------------
# func.sdc: integrator's func mode constraints of tully_tlp (ps)
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Corner
# ----------------------------------------------------------------
# Port budgets count from the mean arrival of the clock at the block's
# registers. The timing models hold that insertion inside their arcs,
# so each budget at the pins is moved by the mean arrival that the
# model of the corner was written with.
if {![info exists tully_tlp_corner] || $tully_tlp_corner ni {ss tt ff}} {
  error "set tully_tlp_corner to ss, tt or ff before reading func.sdc"
}
set lclk_mean [dict get {ss 249.5 tt 198.8 ff 173.2} $tully_tlp_corner]

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------
set period 1000

create_clock -name lclk   -period $period [get_ports lclk]
create_clock -name rx_ck0 -period $period [get_ports rx_ck0]
create_clock -name rx_ck1 -period $period [get_ports rx_ck1]

# Forwarded lane clocks, created on the output ports. Each is lclk inverted
# by its lane's clock inverter, so TX data launched on the lclk rising edge
# is checked against the tx_ck rising edge half a period later.
create_generated_clock -name tx_ck0 -source [get_ports lclk] -divide_by 1 -invert [get_ports tx_ck0]
create_generated_clock -name tx_ck1 -source [get_ports lclk] -divide_by 1 -invert [get_ports tx_ck1]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------
# Functional: the clock muxes pass lclk, rx_ck0 and rx_ck1, and the reset
# synchronizers drive the domain resets
set_case_analysis 0 [get_ports test_mode]

# Functional: scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------
# The integrating level sets its own drivers, loads and derates.
# The block's 5% derates and the 10% on the SRAMs are inside the
# timing models.

# ----------------------------------------------------------------
# lclk: west, fabric
# ----------------------------------------------------------------
set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay -clock lclk -max [expr {450 + $lclk_mean}] $request_inputs
set_input_delay -clock lclk -min $lclk_mean $request_inputs

set fabric_outputs [get_ports {req_ready rsp_*}]
set_output_delay -clock lclk -max [expr {400 - $lclk_mean}] $fabric_outputs
set_output_delay -clock lclk -min [expr {-$lclk_mean}] $fabric_outputs

# ----------------------------------------------------------------
# lclk: north, completer neighbor
# ----------------------------------------------------------------
set neighbor_inputs  [get_ports -filter "direction == input" cpl_*]
set neighbor_outputs [get_ports -filter "direction == output" cpl_*]
set_input_delay -clock lclk -max [expr {500 + $lclk_mean}] $neighbor_inputs
set_input_delay -clock lclk -min $lclk_mean $neighbor_inputs
set_output_delay -clock lclk -max [expr {500 - $lclk_mean}] $neighbor_outputs
set_output_delay -clock lclk -min [expr {-$lclk_mean}] $neighbor_outputs

# ----------------------------------------------------------------
# lclk: south, test
# ----------------------------------------------------------------
set_input_delay -clock lclk -max [expr {400 + $lclk_mean}] [get_ports scan_in*]
set_input_delay -clock lclk -min $lclk_mean [get_ports scan_in*]
set_output_delay -clock lclk -max [expr {400 - $lclk_mean}] [get_ports scan_out*]
set_output_delay -clock lclk -min [expr {-$lclk_mean}] [get_ports scan_out*]

# ----------------------------------------------------------------
# tx_ck0, tx_ck1: east, TX lanes
# ----------------------------------------------------------------
# Every bit is stable 400 ps either side of the tx_ck rising edge at the
# pins. The window is checked against the forwarded clock at its own pin.
foreach lane {0 1} {
  set lane_outputs [get_ports tx${lane}_*]
  set_output_delay -clock tx_ck$lane -max  400 $lane_outputs
  set_output_delay -clock tx_ck$lane -min -400 $lane_outputs
}

# ----------------------------------------------------------------
# rx_ck0, rx_ck1: east, RX lanes
# ----------------------------------------------------------------
# Center-aligned: every bit is stable 300 ps either side of the rx_ck
# rising edge at the pins
foreach lane {0 1} {
  set lane_inputs [get_ports rx${lane}_*]
  set_input_delay -clock rx_ck$lane -max 700 $lane_inputs
  set_input_delay -clock rx_ck$lane -min 300 $lane_inputs
}

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------
# The resets are asserted asynchronously and released through a reset
# synchronizer in each domain. The path to the synchronizer is bounded to
# one period so that assertion reaches every domain within a cycle, and its
# hold check is cut because the release is resynchronized.
set reset_ports [get_ports {lrst_n rx_rst0_n rx_rst1_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# rx_ckN and lclk share a source at unknown phase. Every path between them
# is an elastic buffer Gray pointer, a word of elastic buffer storage read
# behind its synchronized pointer, a reset synchronizer input or a lane
# status synchronizer. Each is bounded to one period so that a pointer and
# the data it covers arrive in the same cycle, and hold is cut because the
# capture edge has no fixed phase to the launch edge.
foreach lane {0 1} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_ck$lane] -to [get_clocks lclk]
  set_false_path -hold -from [get_clocks rx_ck$lane] -to [get_clocks lclk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rx_ck$lane]
  set_false_path -hold -from [get_clocks lclk] -to [get_clocks rx_ck$lane]
}
