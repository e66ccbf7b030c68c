# Tully-TLP

Tully-TLP is a PCIe 6.0 flit-mode TLP request generator for one x8 link:
one flat block, `tully_tlp`, in ASAP7 at 1.0 GHz. It turns fabric loads and
stores into memory read and write TLPs, sends the completions of a completer
neighbor in the same stream, and returns read data from the link to the
fabric. It holds 2,048 outstanding reads, nine SRAM macros, and
source-synchronous TX and RX lanes (256 data and 8 control bits each, two of
each) to the link controller.

![Run E15's final layout, cells coloured by unit](runs/e15_final.png)

The picture shows run E15, the final layout of the RTL of commit
9bf2a73 after detailed routing, the ECO stage's repair and route, and
fill, on a die of 239.17 x 313.20 um (north up). Dark grey
boxes are the nine SRAM macros, light grey is fill, clock and fanout
trees and top-level logic, and the colours mark the units:

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| red | fabric intake | magenta | TLP packer |
| orange | window map | dark red | TX lanes |
| yellow | posted queue | navy | RX lanes |
| lime | non-posted queue | teal | flit receiver |
| green | completion slots | brown | completion receiver |
| cyan | issue arbiter | blue | credit tracker |
| purple | tag allocator | light grey | top-level logic, trees and fill |

The fabric port's pins lie on the west edge, the completer neighbor's on
the north edge and the test pins on the south edge. The east edge holds
the link controller's lanes from north to south: TX lane 0, TX lane 1,
`lclk`, RX lane 0 and RX lane 1, each lane's clock pin in the middle of
its 264 pins.

The block is not signed off, and no finished layout of the current RTL
exists. The picture, the hand-off views in `handoff/`, the lane report,
the pin order and the layout figures below come from run E15 (hand-off
run W6), the final layout of the RTL of commit 9bf2a73. That RTL holds
every completion of the completer neighbor without RO for as long as
non-posted credit is withheld, when a configuration write waits in the
intake behind a read that has no credit (finding R27 of the design
review). The current RTL, commit ac22a2b, mends this, and the ports of
the two are the same. Sign-off run V21 on E15 left three more items
open: setup at SS (-0.7 ps at one endpoint), hold at FF (-12.8 ps at 11
endpoints in `func` and 12 in `shift`) and 6 pins over the slew limit
at SS. Its constraint audit (sdc, constrained, exceptions) and its
clocks, routing, macros, ir, goals and record checks had not reported
when it was stopped, about three hours in. Run V22 passed power and ir
on E15 (2.00% on VDD, 1.89% on VSS).

Run R27 builds the layout of the current RTL (see
`runs/37_supply_via_violations.rst`). It passes global route with no
overflow and every repair step of the ECO stage, with hold at FF
repaired to +10.0 ps in both modes and setup at SS to -0.4 ps on
placement estimates of the changed nets. The ECO stage's route of every
net ends after pass 24 with 4 M3 spacing violations, each between a
signal wire and the M3 pad of a supply via stack in the north-east
corner. The step after the route now removes the stack beside each such
violation (`flow/eco_vias.tcl`), and has not yet run on that route. The
swap step, the final layout, its hand-off and its sign-off are still to
run.

The current RTL passes all twelve bench runs, which hold fifteen tests,
coverage and 29 of 30 drawn mutants (run V24, commit 56b4c60); the
survivor is listed below.

## RTL freeze

The RTL was frozen at commit 8a938fe. Later RTL changes need a reason
from a report, a review finding or a failing test. Six have been made
since. Commit 9bd619b flushes a lone flit start from its own RX lane
only, for the failing resets case of finding R23 (see
`runs/12_random_start_and_receiver_flush.rst`). Commit 89d08d7 takes the
tag lookup off the completion receiver's pop condition, which was the
worst path after placement (-131.5 ps, run P9) and after the tree's
repair (-99.2 ps, run H3; see `runs/16_trunk_on_m6_m7.rst`). Commits
2c28926 and a4b11d7 fix finding R24 of the design review: the completion
receiver's error queue pops one tag a cycle and holds 40 entries, so
that the review run's burst of two full flits of dataless completions,
which lost completions before, passes.

Commits 7e3fc89 to d805dd2 shorten the deepest logic cones, for the
report of run S14 (commit 0175c8f): at SS without wires the worst
register, `packer_ready` after 25 gates of the packer's start decision,
kept 104.2 ps and 670 registers kept less than the 250 ps that scan
flops, uncertainty and placement need. The packer's start limits, start
offset and option selects are registered a cycle ahead, the fabric
intake searches its lowest start within registered 16-bit groups, two
counters carry into their high half from a register, and the posted
queue, window map and flit receiver move an add or a select off their
worst cone. Behavior at the ports is unchanged. In run S24 (commit
d805dd2) every register keeps at least 250 ps but the window map's
`middle_limit[1][15]` (233.2 ps), and the netlist has 187,531 cells and
26,194 um2 (see `runs/22_packer_cones.rst`).

Commit 9bf2a73 fixes findings R25 and R26 (see
`runs/34_intake_repair.rst`). The window map adds the translation in
its select cycle, so that a one-beat packet leaves the intake after two
cycles: 64-byte reads are taken one every two cycles, and a one-beat
write's header is at the pins in cycle 11. Commit ac22a2b fixes finding
R27 and, with it, R25 as it stands (see
`runs/36_configuration_wait.rst`). A completion without RO waits only for
the write packets taken before it. One that arrives while a
configuration write waits to execute is ordered as one without IDO, so
it never waits for that write, which can sit in the intake behind a
read without non-posted credit. The netlist has 188,067 cells and
26,225.7 um2 (run S27).

The frozen RTL with the first three changes synthesizes to 184,723 cells and
25,825 um2 (run S11, commit 1fbe527). At 56% utilization and a height 1.3
times the width, with 12,536 um2 of SRAM macros, it gives a core of
234.85 x 304.56 um and a die of 239.17 x 313.20 um (run P16).

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run and commit that made it. Bench figures come from
`signoff run signoff/tully_tlp.toml --only lock,design,bench,mutants`.
Timing before routing uses placement or global route estimates. Figures
that rest on the SRAM macros' typical-only timing views are estimates.
Layout figures come from E15, the final layout of the previous RTL.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Four 256-byte writes | at most 19 cycles | 18.46 cycles | bench workload, V24, 56b4c60 | met |
| Posted write latency | at most 12 cycles | 11 cycles for a one-beat write, 10 for two to four beats | bench latency, V24, 56b4c60 | met |
| Completion latency | at most 12 cycles | 10 cycles (11 in rxphase) | bench latency and rxphase, V24, 56b4c60 | met |
| 64-byte reads (block specification, section 3.4) | one every 2 cycles | 2.00 cycles a read over reads 100 to 600, at `req_ready` and on the TX lanes | bench readrate, V24, 56b4c60 | met |
| Issue decision | one cycle | one cycle from registered state; no idle DW between granted TLPs | bench latency, d3bdf29 | met in simulation |
| Setup after placement, `func` | no worse than -50 ps at SS | -39.8 ps at the TX ports on ideal clocks, -22.9 ps at a register (`cpl_hdr_valid` to `u_cpl_slots.occupancy`), TNS -18.4 ns | P23, 9bf2a73 | met |
| Setup at SS, `func` | slack at least 0 | -0.7 ps at 1 endpoint, `u_posted_queue.beat_fill_seq[0]` to `u_tlp_packer.window_low[1][429]`, after the swap step took back a size change under routed wires (+3.7 ps with it); -24.0 ps at 73 endpoints after the route of every net; TT, FF and `shift` met | V21 on E15, b1d32f0; E15 | open |
| Hold at FF and SS | slack at least 0 | FF -12.8 ps at 11 endpoints in `func` and 12 in `shift`, the worst `pq_beat_data[327]` to the PDAT2 macro's `wd_in[71]`; SS and TT met; `make eco-fix` mends them before its own route (+3.4 and +3.0 ps on E15), which is not in the default flow | V21 on E15, b1d32f0; E15 | open |
| Cells | about 50,000 (an estimate); the size check's bar is 340,000 (1.5 times the locked `cells` of 226,667) | 188,067 at synthesis of the current RTL; 169,766 in the size check of the previous RTL, buffers and ties aside; 216,459 in E15's final layout with trees, repair and hold buffers (fill, decap, tap and end-cap cells aside) | S27, ac22a2b; S26, 9bf2a73; design report W6 on E15, b1d32f0 | 3.8 times the estimate at synthesis; size check passes |
| Outline | 1.3:1 at 56%; die at most 75,000 um2, height over width 1.28 to 1.32 | core 234.85 x 304.56 um, die 239.17 x 313.20 um (74,907 um2, 1.310), 56.7% for the current netlist, whose 56% core would have made a die of 75,764 um2 | P22 floorplan, 768e480; G8 | met |
| SLVT share | at most 32% | 1.89% of 216,459 cells (4,088) on E15's final layout | design report W6 on E15, b1d32f0 | met |
| TX lane window | every bit stable 400 ps either side of `tx_ckN`; arrivals within 100 ps | setup slack at least 13.2 ps, hold at least 40.1 ps, spread at most 55.0 ps at SS; 45.6, 54.8 and 29.7 ps at FF; extracted on E15's final layout | lane report W6 on E15, b1d32f0 | met |
| RX capture insertion and skew | 200 ps, 50 ps | at most 136.1 ps, skew at most 6.8 ps at SS; 79.1 ps, 7.5 ps at FF; setup and hold slack of the 264 capture paths at least 214.8 ps; extracted on E15's final layout | lane report W6 on E15, b1d32f0 | met |
| `lclk` insertion and skew | 350 ps, 80 ps | 252.7 to 317.6 ps, skew 64.9 ps at SS; 167.4 to 223.8 ps, skew 56.4 ps at FF; extracted on E15's final layout | clock report W6 on E15, b1d32f0 | met |
| Global route | no overflow | 0 on every layer, 2,363,534 um for the current RTL | R27, 064175a | met |
| Detailed route | no violation | E15 (previous RTL): 0 after the ECO stage's route of every net (8 passes, 77,539 to 0, 11,212 s, 25.0 GB at 10 threads), no antenna violation; current RTL: the ECO route ends after pass 24 with 4 M3 spacing violations beside supply via stacks (94,291 after pass 0, about 1 h 36 min at 14 threads), which the supply via step is to remove | E15, 415cf49; R27, ff88cd4 | met on the previous RTL; lvs and drc pass on E15 (V21); open on the current RTL |
| Slew and capacitance | library limits | 6 pins over the slew limit at SS, the worst `u_tag_allocator.sweep_index_q[4]` SI at 348.0 ps against 320 ps; no capacitance miss | V21 timing session on E15, b1d32f0 | open |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 for the grid; nothing above M7 in sign-off | V2, e542741 | met |
| Static IR drop | at most 2.5% per rail | 2.00% on VDD (14.0 mV) and 1.89% on VSS (13.2 mV) on E15; estimates (SRAM power from their Liberty files plus the specification's figures, as sign-off counts it) | V22 on E15, b1d32f0 | met (estimate) |
| Power | (reported) | 162.3 mW at TT on the bench's workload, of which macros 75.4 mW, clock trees 22.1 mW, registers 41.4 mW and logic 23.4 mW, on E15; estimate (SRAM power from their Liberty files plus the specification's figures) | V22 on E15, b1d32f0 | reported |
| DRC and LVS | no class of error beyond a stock block's | drc 3 of 3, lvs 7 of 7 on E15 | V21 on E15, b1d32f0 | met |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20 caught; the survivor is listed under Open | V24, 56b4c60 | met |
| Coverage | 90% lines and branches | 99.88% of lines, 99.38% of branches | V24, 56b4c60 | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock, none ending on a synchronizer | 16 chains of 1,379 to 3,072 flops; the shift simulation passes on the final database; crossings passes 10 of 10 on the final netlist | scan-sim W6 on E15; V21 on E15, b1d32f0 | met |
| Equivalence, structure, crossings | pass | equiv 6 of 6, structure 7 of 7 and crossings 10 of 10 on E15's final netlist; rtl 5 of 6, 601 registers reported on the stitched netlist, 7 of 7 with the chains undone (tool item, tried again in V21 and, with signoff 1.6d on the databases of R26 and R27 before their ECO route, in V25 and V26) | V21 on E15, b1d32f0; V10; V25, 4b684af; V26, e4f257c | open (rtl, tool) |
| Gate-level bench | pass from random starts | 24 of 24 runs on the synthesized and E15's final netlist; the four-state reset check finds no control output unknown on the final netlist | V21 on E15, b1d32f0; xcheck W6 | met |
| Sign-off in `func` and `shift` | SIGNOFF PASS | V21 on E15 (every check but bench, coverage and mutants, which V20 passed on the same RTL): 15 passed, among them rebuilt, equiv, lvs, drc, gatesim, crossings, grid, power and corners; open: slack (setup -0.7 ps at SS, hold -12.8 ps at FF), electrical (6 slew pins), rtl (tool); sdc, constrained, exceptions, clocks, routing, macros, ir, goals and record had not reported when it was stopped; no sign-off run of the current RTL yet | V21 on E15, V20, b1d32f0 | open |

## What is closed and open

Closed:

- The interface and block specifications (`doc/interface.rst`,
  `doc/specification.rst`), the design review table (`doc/design_review.rst`)
  and the protocol models (`doc/models.rst`, `make model`).
- The full RTL, one module per file, with every SRAM, clock gate, clock mux,
  clock inverter and synchronizer behind a wrapper, and a registered reset
  copy beside each unit; frozen at 8a938fe, with six changes since, each
  for a finding or a report (see "RTL freeze"), the last for finding R27:
  completions no longer wait for a configuration write that waits behind
  a read.
- The self-checking testbench with its reference model, written from the
  specification: twelve runs of fifteen tests, about 18 s together, all
  passing from zeros and from random starts, including one run for each
  counterexample of the protocol models, the lane resets with the lanes a
  cycle apart, the test-mode resets, tests for every mutant that once
  survived, and the cases of findings R25 to R27, which fail on the RTL
  before their fix.
- Constraints for both modes, and the flow from synthesis to GDS with a
  database after each stage; `make views` writes the hand-off views into
  `handoff/` (abstract, timing models of both modes at SS, TT and FF, the
  integrator's constraints, and checksums of the netlist, SPEF and GDS,
  which stay build outputs). The committed views are those of the
  final layout E15, and the sign-off
  configuration compares them with the ones it finds built
  (`[[rebuilt]]`, 10 of 10 in V21).
- Buffer trees by location on every net of more than 64 loads before the
  resizer's repair, which had strung such nets' loads along lines of up
  to 32 buffers (run P16, see `runs/19_buffer_trees.rst`).
- Scan: 16 chains stitched by location after global placement, each
  clock gate's flops kept together, no chain ending on a synchronizer or
  on the flop that a synchronizer reads, every `scan_in` port buffered;
  traced by the floorplan check and shifted through in `make scan-sim`.
- Clock structure at the lanes: the clock muxes at their pins, a branch
  for each lane's TX output flops with the forwarded clock and for each
  lane's RX capture register, each with a leaf buffer for every 24 flops.
  The TX pin windows and the RX capture clocks meet their targets on
  extracted parasitics at SS and FF (`doc/lane_report.rst`, run W6 on
  the final layout E15).
- The `lclk` tree: insertion and skew met on extracted parasitics of
  the final layout at SS and FF (W6 on E15), with the trunk crossing
  the SRAMs on M6 once the global route holds back a tenth of M6 and M7
  (run T21).
- Global routing with no overflow (runs R25 and R27), and, for the RTL
  of commit 9bf2a73, a detailed route to no violation in 8,691 s at 10
  threads with a peak of 25.4 GB, within the machine's 48 GB (run R25),
  and the ECO stage's route of every net to no violation in 11,212 s
  and 25.0 GB (run E15).
- Sign-off of the final layout E15 in both modes at SS, TT and FF (run
  V21, see `runs/35_eco_route_and_signoff.rst`): lock, rebuilt, size,
  design, structure, equiv, lvs, drc, gate-level simulation on the
  synthesized and final netlists, crossings, placement, parasitics,
  corners, grid and power passed; bench, coverage and mutants passed on
  the same RTL in run V20.
- The project's own checks, each seen to fail on a bad input: the
  floorplan check and the design report on planted faults (run F1), the
  scan shift simulation on a broken chain (run P5), the four-state reset
  check on `rsp_error` (fixed in dc381c5), the design report's SE
  wiring on an SE pin moved to `test_mode` (run V10), the clock report
  on the `lclk` tree, the scan clock report in shift on the former tree, and
  the lane report and east pin order on planted faults (run W1), and the
  power split on a total that does not match its run (run W2), and the
  swap step's stop on signal nets without wires, given a database whose
  changed nets were not yet routed (run F2). All of them but the power
  split and the swap step's stop run in `make signoff`.

Open (each sign-off miss has its row in `signoff/pending`):

- No final layout of the current RTL: R27's ECO route ends with 4 M3
  spacing violations beside supply via stacks, and the step that removes
  those stacks, the swap step, the final layout, its hand-off and its
  sign-off have not run on it.
- Timing on E15 (V21): setup at SS is 0.7 ps short at
  `u_tlp_packer.window_low[1][429]`, hold at FF 12.8 ps short at 11
  endpoints in `func` and 12 in `shift`, SRAM inputs of the PDAT2 macro
  among them, and 6 pins are over the slew limit at SS, the worst 348.0
  ps against 320 ps. The ECO stage now repairs hold in both modes after
  its setup step and buffers the loads that stay over 85% of the slew
  limit after the resizer's repair, which R27 is the first run of to
  reach its route.
- V21's constraint audit, clocks, routing, macros, ir, goals and record
  checks had not reported on E15 when it was stopped.
- `make eco-fix` (`flow/eco_fix.tcl`), the last slew and hold repair
  with a route of the changed nets, is not part of the default flow or
  of CI. It last ran at commit ac22a2b, on E15's database (run E16),
  where its route was stopped in its second pass.
- Static IR drop is counted with the SRAM power that sign-off adds:
  the locked `[power]` table is added to each macro's own Liberty power
  (2.82 mW each), so an NPH macro counts 5.82 mW where the
  specification assumes 3 mW. The row `power_macro_mw` in
  `signoff/pending` states this.
- In shift the RX domains see `scan_ck` 12.8 and 20.1 ps late at SS
  and 18.3 and 20.5 ps early at FF against `lclk`'s mean (30 ps
  allowed, scan clock report W6 on E15), set by the ECO stage's leg
  step; this target is met.
- Hold: the hold stage takes 11,484 `func` and 2,571 `shift` buffers
  before global route (run R27).
- Turnaround: on a machine running nothing else, the flow from
  synthesis to the ECO stage's route took 2 hours 21 minutes, and that
  route about 1 hour 40 minutes at 14 threads (run R27). A sign-off run
  of a final layout took about three hours on the earlier machine (run
  V21).
- The `rtl` check reports 601 registers on the databases of R27 and R26
  before their ECO route (runs V26 and V25, signoff 1.6d, the tool item
  tried again), 601 on
  E15's final netlist (run V21), 600 on E13's (V18), 601 on E10's
  (V15) and R23's (V14), 600 on R22's and
  601 on the placed one. The same placed database with every SI pin put back
  on its D net passes 7 of 7 (run V10), as does the netlist before the
  stitch (V6); every SE pin is on `scan_en` through buffers only, which
  the check holds at 0, so the chains cannot change the function. The
  row is a tool item, and the design report checks the SE wiring on
  each layout in its place.
- Mutants: one drawn mutant survives in every run, the flit receiver's
  `last_completion` stuck at 1 after select position 5
  (`rtl/flit_receiver.sv`). The value is read only when the last flit
  start lies in the beat's final DW, and the last start is one-hot, so
  no port shows it; a review test catches the same stuck-at in the
  final position but not this one.
- The cell count is 3.8 times the estimate of 50,000 at synthesis, and
  the size check passes; nothing was padded or cut. Flops that
  store their inverted value would remove half of the inverters on flop
  outputs, but the `rtl` check cannot pair such flops with their RTL
  registers (runs S12 and S13), so they were not kept.
- Release 1.0 is not made: the block is not signed off, so no release
  notes are written and `signoff run --release` has not been run.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's
`rumur` for `make model`. `build/` may be a link to a scratch folder.

The test command, which continuous integration runs, is:

    make ci

It runs the bench, the mutants and coverage through `signoff run
signoff/tully_tlp.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement with the scan chains, with its checks for unconstrained
endpoints, constraints that match nothing, illegal macros and unconnected
supplies, the floorplan and scan check, `signoff run --early` on the
placed database, the scan shift simulation on that database, and the
four-state reset check on the synthesized netlist. Icarus Verilog is
needed for the last two.

Other targets: `make synth`, `make floorplan`, `make place` (with timing
repair), `make cts` (clock trees, setup repair at SS, hold repair at FF in
both modes), `make grt`, `make route`, `make eco` (hold, scan clock leg,
shift hold and setup repair on the routed database, then hold in both
modes again, one step a session,
a route of every signal net from its guide, removal of the supply via
stacks beside the violations that the route leaves, then threshold swaps for
setup and slew that keep every wire (a size change of the resizer is
taken back); `make eco-fix` adds slew repair at
SS, a delay buffer in front of each endpoint still under 3 ps of hold
at FF in either mode, and a route of the changed nets alone;
`FINAL_INPUT` names the database that `make final` fills, 6_eco_swap by
default), `make final`, `make gds`,
`make views` (hand-off views), `make lane-report` (`doc/lane_report.rst`:
TX and RX lane timing at SS and FF), `make pin-order`
(`doc/east_pin_order.rst` and `.csv`, checked against the interface),
`make integration-figures` (the figures of `doc/integration.rst`,
with the sign-off run's power by macros, clock trees, registers and
logic), `make grid-share` (the static drop of the grid by layer group,
a diagnosis),
`make reports` (TX pin windows, RX capture
clocks, `lclk` tree, SLVT share and outline, at SS and FF), `make picture`
(the placement picture by unit), `make model` (the Murphi models, outside
CI), and `make signoff`, which builds everything to GDS, the views, then
runs the sign-off command (which compares the views with `handoff/`),
the project's own checks, the lane report and the pin order
(`SIGNOFF_FLAGS="--record"` writes the run's figures to
`runs/signoff.csv`). The sign-off command alone took 2 hours 44 minutes on E10's
final layout (run V15), most of it in the constraint audit of each mode
and in the routing check. `ROUTE_END_ITER` sets the last pass of the detailed
route, counted from 0: 0 by default, a single pass whose wires the ECO
stage's repair is timed on before its route of every net, and 64 for a
route to no violation (run R25). `ECO_ROUTE_END_ITER` (24 by default)
sets the last pass of the ECO stage's route. Each stage
reruns when the content of its inputs changes, so a change of the RTL
rebuilds every stage after synthesis.

Figures in this file come from the runs named in the table; the run records
are in `runs/`.
