# Tully-TLP

Tully-TLP is a PCIe 6.0 flit-mode TLP request generator for one x8 link:
one flat block, `tully_tlp`, in ASAP7 at 1.0 GHz. It turns fabric loads and
stores into memory read and write TLPs, sends the completions of a completer
neighbor in the same stream, and returns read data from the link to the
fabric. It holds 2,048 outstanding reads, nine SRAM macros, and
source-synchronous TX and RX lanes (256 data and 8 control bits each, two of
each) to the link controller.

![Run E10's final layout, cells coloured by unit](runs/e10_final.png)

The picture shows run E10, the current RTL after detailed routing, the
ECO stage's repair and route, and fill, on a die of 239.17 x 313.20 um
(north up). Dark grey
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

The block is not signed off. Commit 9bf2a73 changed the RTL for findings
R25 and R26 of the design review (see "RTL freeze"). The layout of that
RTL is being rebuilt and has reached the detailed route (run R25, 0 violations) and the first three repair steps of its ECO stage (run E15); its ECO route, final
layout, hand-off views and sign-off run are still to be made. Rows that
name runs E13, E14, V15 to V19 or W5 describe the final layouts of the
previous RTL (commits 1d455d5 and b766a9c), as do the committed hand-off
views (E14), the lane report and pin order (W5 on E13) and the figures
of the integration notes (W4 on E12). On E13, sign-off run V18 passed
every check that it ran but hold at FF (-13.4 ps in both modes), 4 slew
pins at SS and the `rtl` tool item, and E14 passed lvs (V19). `make
eco-fix` mends the hold and slew misses before a route of its own, which
has not yet run to the end, so the step is not part of the default flow.

The current RTL passes all twelve bench runs, which hold fourteen tests,
coverage and 29 of 30 drawn mutants (run G18, commit 31c3109); the
survivor is listed below.

## RTL freeze

The RTL was frozen at commit 8a938fe. Later RTL changes need a reason
from a report, a review finding or a failing test. Five have been made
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
`runs/34_intake_repair.rst`). A configuration write now counts as
pending from its port handshake until it executes, so that a completion
without RO takes its posted number, and matches its Completer ID against
the windows, after it. The window map adds the translation in its select
cycle, so that a one-beat packet leaves the intake after two cycles:
64-byte reads are taken one every two cycles, and a one-beat write's
header is at the pins in cycle 11. The netlist has 187,745 cells and
26,206.5 um2 (run S26).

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

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Four 256-byte writes | at most 19 cycles | 18.46 cycles | bench workload, G18, 31c3109 | met |
| Posted write latency | at most 12 cycles | 11 cycles for a one-beat write, 10 for two to four beats | bench latency, G18, 31c3109 | met |
| Completion latency | at most 12 cycles | 10 cycles (11 in rxphase) | bench latency and rxphase, G18, 31c3109 | met |
| 64-byte reads (block specification, section 3.4) | one every 2 cycles | 2.00 cycles a read over reads 100 to 600, at `req_ready` and on the TX lanes | bench readrate, G18, 31c3109 | met |
| Issue decision | one cycle | one cycle from registered state; no idle DW between granted TLPs | bench latency, d3bdf29 | met in simulation |
| Setup after placement, `func` | no worse than -50 ps at SS | -39.8 ps at the TX ports on ideal clocks, -22.9 ps at a register (`cpl_hdr_valid` to `u_cpl_slots.occupancy`), TNS -18.4 ns | P23, 9bf2a73 | met |
| Setup at SS, `func` | slack at least 0 | met in sign-off on E13's final layout, R24's route with the 8 um grid after the ECO stage (89 nets of swapped cells without wires there); +3.3 ps in the swap step's own timing (34 cells to SLVT) from -19.4 ps after the route of every net; +0.5 ps on E12 (V16) | V18 on E13, 1d455d5 | met |
| Hold at FF and SS | slack at least 0 | `func` FF -13.4 ps at 5 endpoints, `shift` FF -13.4 ps at 7, the worst the scan hop `pq_beat_data[331]` to `pq_beat_data[415]/SI`; SS and TT met; `make eco-fix` mends them before its own route (+3.0 and +3.3 ps), whose route has not been run to the end | V18 on E13, 1d455d5; E13 | open |
| Cells | about 50,000 (an estimate); the size check's bar is 340,000 (1.5 times the locked `cells` of 226,667) | 187,745 at synthesis; 169,766 in the size check, buffers and ties aside; 215,209 in E13's final layout with trees, repair and hold buffers | S26, 9bf2a73; W5 on E13, 1d455d5 | 3.8 times the estimate at synthesis; size check passes |
| Outline | 1.3:1 at 56%; die at most 75,000 um2, height over width 1.28 to 1.32 | core 234.85 x 304.56 um, die 239.17 x 313.20 um (74,907 um2, 1.310), 56.7% for the current netlist, whose 56% core would have made a die of 75,764 um2 | P22 floorplan, 768e480; G8 | met |
| SLVT share | at most 32% | 1.89% of 215,209 cells (4,075) on E13's final layout | design report W5 on E13, 1d455d5 | met |
| TX lane window | every bit stable 400 ps either side of `tx_ckN`; arrivals within 100 ps | setup slack at least 13.7 ps, hold at least 38.5 ps, spread at most 55.5 ps at SS; 47.8, 52.6 and 29.3 ps at FF; extracted on E13's final layout | lane report W5 on E13, 1d455d5 | met |
| RX capture insertion and skew | 200 ps, 50 ps | at most 136.1 ps, skew at most 6.4 ps at SS; 78.8 ps, 7.0 ps at FF; setup and hold slack of the 264 capture paths at least 213.8 ps; extracted on E13's final layout | lane report W5 on E13, 1d455d5 | met |
| `lclk` insertion and skew | 350 ps, 80 ps | 261.6 to 319.1 ps, skew 57.5 ps at SS; 178.9 to 227.1 ps, skew 48.1 ps at FF; extracted on E13's final layout | clock report W5 on E13, 1d455d5 | met |
| Global route | no overflow | 0 on every layer, 2,405,851 um, setup at SS +0.3 ps on its estimate | R25, 31c3109 | met |
| Detailed route | no violation | 0 after 8 passes (75,741, 12,612, 10,572, 458, 22, 6, 6, 0), 8,691 s, peak 25.4 GB at 10 threads; on the previous RTL the ECO route of every net took 5,393 s and 24.3 GB (E13) and the sign-off routing check passed on E10 (V15) | R25, 31c3109; E13; V15 | met; no sign-off check of R25 |
| Slew and capacitance | library limits | 4 pins over the slew limit at SS in both modes on E13, the worst `_298913_/B` at 351.1 ps; no capacitance miss; `make eco-fix` repairs them ahead of its route | V18 on E13, 1d455d5 | open |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 for the grid; nothing above M7 in sign-off | V2, e542741 | met |
| Static IR drop | at most 2.5% per rail | 1.83% on VDD (12.8 mV) and 2.07% on VSS (14.5 mV) with the 8 um M8 grid; 2.85% and 2.88% with the 16 um grid (V15); estimates (SRAM power from their Liberty files plus the specification's figures, as sign-off counts it) | V18 on E13, 1d455d5 | met (estimate) |
| Power | (reported) | 162.3 mW at TT on the bench's workload, of which macros 75.4 mW, clock trees 22.1 mW, registers 41.6 mW and logic 23.2 mW; estimate (SRAM power from their Liberty files plus the specification's figures) | V15 on E10, cb49166 | reported |
| DRC and LVS | no class of error beyond a stock block's | drc 3 of 3 on E13; lvs found 89 nets open on E13 (the swap step's fault, see above) and passes 7 of 7 on E14, the final layout with the swaps applied apart | V18 on E13, 1d455d5; V19 on E14, b766a9c | met on E14 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20 caught; the survivor is listed under Open | G18, 31c3109 | met |
| Coverage | 90% lines and branches | 99.88% of lines, 99.38% of branches | G18, 31c3109 | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock, none ending on a synchronizer | 16 chains of 1,379 to 3,081 flops; the shift simulation passes on the final database; crossings passes on the routed netlist | scan-sim W5 on E13, 1d455d5; V18 on E13 | met |
| Equivalence, structure, crossings | pass | equiv 6 of 6, structure 7 of 7 and crossings 10 of 10 on E13's final netlist; rtl 5 of 6, 600 registers reported on the stitched netlist, 7 of 7 with the chains undone (tool item, tried again in V18) | V18 on E13, 1d455d5; V10 | open (rtl, tool) |
| Gate-level bench | pass from random starts | 24 of 24 runs on E13's final netlist; the four-state reset check finds no control output unknown on the final netlist | V18 on E13, 1d455d5; xcheck W5 | met |
| Sign-off in `func` and `shift` | SIGNOFF PASS | V18 on E13 (every check but clocks, sdc, constrained and exceptions): 17 pass, among them rebuilt, equiv, crossings, gatesim, grid, power, drc, placement and corners; ir passes (its stale row then fails); open: slack (hold at FF), electrical (4 slew pins), rtl (tool); failed: lvs and parasitics on 89 nets that the swap step left without wires, lvs 7 of 7 on E14 with the fix (V19); clocks 10 of 10 on E12 (V17, 10,977 s); the last complete run is V15 on E10 (2 h 44 min at 12 jobs) | V18 on E13, V17 on E12, 1d455d5; V19 on E14, b766a9c; V15, cb49166 | open |

## What is closed and open

Closed:

- The interface and block specifications (`doc/interface.rst`,
  `doc/specification.rst`), the design review table (`doc/design_review.rst`)
  and the protocol models (`doc/models.rst`, `make model`).
- The full RTL, one module per file, with every SRAM, clock gate, clock mux,
  clock inverter and synchronizer behind a wrapper, and a registered reset
  copy beside each unit; frozen at 8a938fe, with five changes since, each
  for a finding or a report (see "RTL freeze"), the last for findings R25
  and R26: completions ordered behind a configuration write, and 64-byte
  reads at one every two cycles.
- The self-checking testbench with its reference model, written from the
  specification: twelve runs of fourteen tests, about 18 s together, all
  passing from zeros and from random starts, including one run for each
  counterexample of the protocol models, the lane resets with the lanes a
  cycle apart, the test-mode resets, tests for every mutant that once
  survived, and the cases of findings R25 and R26, which fail on the RTL
  before their fix.
- Constraints for both modes, and the flow from synthesis to GDS with a
  database after each stage; `make views` writes the hand-off views into
  `handoff/` (abstract, timing models of both modes at SS, TT and FF, the
  integrator's constraints, and checksums of the netlist, SPEF and GDS,
  which stay build outputs). The committed views are those of the
  final layout E14, and the sign-off
  configuration compares them with the ones it finds built
  (`[[rebuilt]]`, 10 of 10 on E13's views in V18).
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
  extracted parasitics at SS and FF (`doc/lane_report.rst`, run W5 on
  the final layout).
- The `lclk` tree: insertion and skew met on extracted parasitics of a
  routed layout at SS and FF (R22), with the trunk crossing the SRAMs
  on M6 once the global route holds back a tenth of M6 and M7 (run T21).
- Global routing with no overflow, a detailed route of the current RTL
  to no violation in 69 minutes at 10 threads with a peak of 24.6 GB,
  within the machine's 48 GB (run R23), and the ECO stage's route of
  every net to no violation in 62 minutes and 24.1 GB (run E10).
- A complete sign-off run of the ECO layout in both modes at SS, TT and FF (run V15 on E10, see `runs/32_eco_full_route.rst`): lock, rebuilt, size, design, bench, coverage, mutants, gate-level simulation on the final netlist, structure, equiv, crossings, lvs, drc, routing, placement, grid, macros, power, parasitics, corners, sdc, constrained, exceptions and goals passed.
- The project's own checks, each seen to fail on a bad input: the
  floorplan check and the design report on planted faults (run F1), the
  scan shift simulation on a broken chain (run P5), the four-state reset
  check on `rsp_error` (fixed in dc381c5), the design report's SE
  wiring on an SE pin moved to `test_mode` (run V10), the clock report
  on the `lclk` tree, the scan clock report in shift on the former tree, and
  the lane report and east pin order on planted faults (run W1), and the
  power split on a total that does not match its run (run W2). All of
  them but the power split run in `make signoff`.

Open (each sign-off miss has its row in `signoff/pending`):

- The layout of the current RTL (commit 9bf2a73) has reached the
  detailed route (R25) and the ECO stage's hold, scan leg and shift hold
  steps (E15: hold at FF in `func` from -10.1 to +10.0 ps and in `shift`
  from -52.8 to +10.0 ps before their route). Its setup step, ECO route,
  swaps, final layout, hand-off views,
  lane report, pin order, integration figures and a sign-off run in both
  modes are still to be made; until then the items below describe the
  previous RTL's layouts.
- Hold at FF: -13.4 ps at 5 endpoints in `func` and at 7 in `shift` on
  E13 (V18), where the ECO repair had left +0.4 ps before the route of
  every net (E13). `make eco-fix` (`flow/eco_fix.tcl`) puts a delay
  buffer in front of each endpoint under 3 ps at FF in each mode (+3.0
  and +3.3 ps before its route), but its route of the changed nets
  stopped on a pin without an access point (DRT-1231 on
  `u_tlp_packer.assembled[156]/SE`); the step now retries with that net's
  wires removed, and the retry has not been run to the end.
- Slew: 4 pins over the limit at SS on E13 (V18), left by the route of
  every net; the fix step's slew repair takes them to 0 ahead of the
  same route.
- The swap step dropped the wires of the swapped cells' nets (89 nets
  open on E13 in V18's lvs and parasitics checks, and on E12 before
  it, so V16's setup figure and the W4 hand-off rested on a layout with
  open nets). The step now applies the swaps in a session of its own
  and stops if any signal net is left without wires; E14, built so,
  has none and passes lvs 7 of 7 (V19). The committed hand-off views
  are E14's; the lane report and pin order are W5's, on E13.
- Static IR drop is met on the 8 um grid (1.83% on VDD, 2.07% on VSS,
  V18), with the SRAM power that sign-off counts: the locked `[power]`
  table is added to each macro's own Liberty power (2.82 mW each), so
  an NPH macro counts 5.82 mW where the specification assumes 3 mW. The
  row `power_macro_mw` in `signoff/pending` states this.
- In shift the RX domains see `scan_ck` 19.1 and 19.3 ps late at SS
  against `lclk`'s mean (30 ps allowed, scan clock report W5 on E13),
  set by the ECO stage's leg step; this target is met.
- Hold: the hold stage takes 11,688 `func` and 6,815 `shift` buffers
  before global route (run R25).
- Clocks: the clocks check passes 10 of 10 on E12's layout (V17), the
  RX capture registers' `[[timing.offset]]` entry included; it has not
  run on E13 or E14. A complete sign-off run of the final layout takes
  about three hours, most of it in the constraint audit.
- The `rtl` check reports 600 registers on E13's final netlist (run
  V18, the tool item tried again), 601 on E10's (V15) and R23's (V14), 600 on R22's and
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
shift hold and setup repair on the routed database, one step a session,
a route of every signal net from its guide, then threshold swaps for
setup and slew that keep every wire; `make eco-fix` adds slew repair at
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
route, counted from 0 (64 by default; run R12 used 1). Each stage
reruns when the content of its inputs changes, so a change of the RTL
rebuilds every stage after synthesis.

Figures in this file come from the runs named in the table; the run records
are in `runs/`.
