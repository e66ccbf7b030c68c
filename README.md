# Tully-TLP

Tully-TLP is a PCIe 6.0 flit-mode TLP request generator for one x8 link:
one flat block, `tully_tlp`, in ASAP7 at 1.0 GHz. It turns fabric loads and
stores into memory read and write TLPs, sends the completions of a completer
neighbor in the same stream, and returns read data from the link to the
fabric. It holds 2,048 outstanding reads, nine SRAM macros, and
source-synchronous TX and RX lanes (256 data and 8 control bits each, two of
each) to the link controller.

![Run R23's final layout, cells coloured by unit](runs/r23_final.png)

The picture shows run R23, the current RTL and flow after detailed
routing and fill without the ECO stage, on a die of 239.17 x 313.20 um (north up). Dark grey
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

The block is not signed off. Run R23 routed the current RTL and flow to no router violation in 7 passes (4,161 s, peak 24.6 GB at 10 threads), without the ECO stage, and its final layout is the one in the picture and the table. Sign-off run V14 (commit 5a72322) is the first complete run on a current layout: it passed 22 checks, among them routing, drc, lvs, gatesim, crossings, equiv, structure, placement, grid, power, parasitics, corners, sdc, constrained, exceptions, macros and goals, and ended `SIGNOFF FAIL` on the static IR drop (2.85% and 2.88% against 2.5%), which had no pending row, and on the pending row of the routing check, which passed and whose row is now removed. Open there: setup at SS (-37.4 ps), hold at FF and in `shift` (-12.7 and -15.8 ps), 556 slew pins at SS, each RX lane's `capture_ctrl_q[0]` against its clock's mean, and the `rtl` tool item (see `runs/31_eco_route_neighbours.rst`). The ECO stage that repairs setup, hold and slew on the routed database is not yet in the final layout, because its route of the repaired nets does not converge (run E7). The lane report, the east pin order and the hand-off views of R23's final layout are committed (run W2), and every lane target holds at SS and FF.

The current RTL passes all twelve bench runs, coverage and 29 of 30
drawn mutants (run G8, commit 53c81ed); the survivor is listed below.

## RTL freeze

The RTL was frozen at commit 8a938fe. Later RTL changes need a reason
from a report, a review finding or a failing test. Four have been made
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
| Four 256-byte writes | at most 19 cycles | 18.46 cycles | bench workload, 827f7dc | met |
| Posted write latency | at most 12 cycles | 11 cycles | bench latency, 827f7dc | met |
| Completion latency | at most 12 cycles | 10 cycles (11 in rxphase) | bench latency and rxphase, 827f7dc | met |
| Issue decision | one cycle | one cycle from registered state; no idle DW between granted TLPs | bench latency, d3bdf29 | met in simulation |
| Setup after placement, `func` | no worse than -50 ps at SS | -38.3 ps at the TX ports on ideal clocks, -24.7 ps at a register (`ph_valid`), TNS -17.9 ns; placements of the netlists before the packer's cones were cut ended between -36.6 and -300.1 ps | P22, 768e480; P19 to P21 | met |
| Setup at SS, `func` | slack at least 0 | -37.4 ps, 150 endpoints, extracted on R23's final layout without the ECO stage (worst the packer's `window_low[0][10]`); the ECO stage's repair reached +3.2 ps with its changed nets unrouted, but -61.2 ps once they were routed (E7) | V14 on R23, 5a72322; E7 | open |
| Hold at FF and SS | slack at least 0 | `func` FF -12.7 ps at 29 endpoints (RX beat and new-data registers, elastic buffer words); `shift` SS -15.8 ps at 32, removal -0.6 ps at 1; TT -3.3 ps at 8 in both modes; extracted on R23's final layout without the ECO stage; its hold steps reached +0.6 ps (`func` FF) and +5.0 ps (`shift`, SS and FF) with their changed nets unrouted | V14 on R23, 5a72322; R23 ECO | open |
| Cells | about 50,000; sign-off ceiling 340,000 | 187,531 at synthesis, 213,017 in the final layout with trees, repair and hold buffers; 169,691 in the size check, which passes | S24, d805dd2; design report and V11 on R22, 2d530c0 | 3.7 times the estimate at synthesis; size check passes |
| Outline | 1.3:1 at 56%; die at most 75,000 um2, height over width 1.28 to 1.32 | core 234.85 x 304.56 um, die 239.17 x 313.20 um (74,907 um2, 1.310), 56.7% for the current netlist, whose 56% core would have made a die of 75,764 um2 | P22 floorplan, 768e480; G8 | met |
| SLVT share | at most 32% | 1.84% of 213,017 cells | design report on R22, 2d530c0 | met |
| TX lane window | every bit stable 400 ps either side of `tx_ckN`; arrivals within 100 ps | setup slack at least 14.5 ps, hold at least 37.2 ps, spread at most 55.6 ps at SS; 48.5, 51.5 and 29.4 ps at FF; extracted on the final layout | lane report W2 on R23, 5a72322 | met |
| RX capture insertion and skew | 200 ps, 50 ps | at most 136.5 ps, skew at most 6.5 ps at SS; 79.1 ps, 7.0 ps at FF; setup and hold slack of the 264 capture paths at least 213.8 ps; extracted on the final layout | lane report W2 on R23, 5a72322 | met |
| `lclk` insertion and skew | 350 ps, 80 ps | 264.8 to 322.6 ps, skew 57.8 ps at SS; 182.0 to 232.6 ps, skew 50.6 ps at FF; extracted on the final layout | clock report on R23, 0e1578b | met |
| Global route | no overflow | 0 on every layer, 2,361,103 um | R22, e2c1baa | met |
| Detailed route | no violation | 0 after 7 passes (74,420, 12,508, 10,013, 318, 4, 1, 0), 4,161 s, peak 24.6 GB at 10 threads; sign-off routing check passes (V14); the ECO stage's route kept 62 violations after 55 passes (E7) | R23, 0e1578b; V14 on R23, 5a72322; E7, 5a72322 | met without the ECO stage |
| Slew and capacitance | library limits | 556 pins over the slew limit at SS and 13 at TT and FF in both modes, the worst the packer's `option_limits[1][18]` at 1.326 ns, no capacitance miss, on R23's final layout without the ECO stage; `scan_en` at most 95.8 ps | V14 and scan clock report on R23, 5a72322 | open |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 for the grid; nothing above M7 in sign-off | V2, e542741 | met |
| Static IR drop | at most 2.5% per rail | 2.85% on VDD and 2.88% on VSS, static, the worst at the NPH0 macro; estimate (SRAM power from the specification's figures) | V14 on R23, 5a72322 | missed |
| Power | (reported) | 162.0 mW at TT on the bench's workload, of which macros 75.4 mW, clock trees 22.1 mW, registers 41.8 mW and logic 22.7 mW; estimate (SRAM power from their views and the specification's figures) | V14 on R23, 5a72322; power split W2 | reported |
| DRC and LVS | no class of error beyond a stock block's | drc 3 of 3 (75,168 markers, all in 15 rules that stock blocks break too), lvs 7 of 7 | V14 on R23, 5a72322 | met |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20 caught; the survivor is listed under Open | G8, 53c81ed | met |
| Coverage | 90% lines and branches | 99.88% of lines, 99.18% of branches; passes in G8 | coverage on d805dd2 (RTL of S24); G8, 53c81ed | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock, none ending on a synchronizer | 16 chains of 1,379 to 3,081 flops; the shift simulation passes on the final database; crossings passes on the routed netlist | scan-sim W2 and V14 on R23, 5a72322 | met |
| Equivalence, structure, crossings | pass | equiv 6 of 6, structure 7 of 7 and crossings 10 of 10 on R23's final netlist; rtl 5 of 6, 601 registers reported on the stitched netlist, 7 of 7 with the chains undone (tool item, tried again in V14) | V14 on R23, 5a72322; V10 | open (rtl, tool) |
| Gate-level bench | pass from random starts | 24 of 24 runs on R23's final netlist; the four-state reset check finds no control output unknown on it | V14 and xcheck W2 on R23, 5a72322 | met |
| Sign-off in `func` and `shift` | SIGNOFF PASS | `SIGNOFF FAIL` in the first complete run on a current layout: 22 checks passed; failed on ir and on the stale pending row of routing (which passed); open slack, electrical, clocks (each lane's `capture_ctrl_q[0]`) and rtl (tool); 3 h 13 min at 12 jobs | V14 on R23, 5a72322 | open |

## What is closed and open

Closed:

- The interface and block specifications (`doc/interface.rst`,
  `doc/specification.rst`), the design review table (`doc/design_review.rst`)
  and the protocol models (`doc/models.rst`, `make model`).
- The full RTL, one module per file, with every SRAM, clock gate, clock mux,
  clock inverter and synchronizer behind a wrapper, and a registered reset
  copy beside each unit; frozen at 8a938fe, with four changes since, each
  for a finding or a report (see "RTL freeze"), the last for the depth of
  the packer's start decision and of the other cones that kept less than
  250 ps without wires (run S14).
- The self-checking testbench with its reference model, written from the
  specification: twelve runs, about 18 s together, all passing from zeros
  and from random starts, including one run for each counterexample of the
  protocol models, the lane resets with the lanes a cycle apart, the
  test-mode resets, and tests for every mutant that once survived.
- Constraints for both modes, and the flow from synthesis to GDS with a
  database after each stage; `make views` writes the hand-off views into
  `handoff/` (abstract, timing models of both modes at SS, TT and FF, the
  integrator's constraints, and checksums of the netlist, SPEF and GDS,
  which stay build outputs). The committed views are those of R23's
  final layout (run W2), and the sign-off configuration compares them
  with the ones it finds built (`[[rebuilt]]`, 10 of 10 on W2's build).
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
  extracted parasitics at SS and FF (`doc/lane_report.rst`, run W2 on
  R23's final layout).
- The `lclk` tree: insertion and skew met on extracted parasitics of a
  routed layout at SS and FF (R22), with the trunk crossing the SRAMs
  on M6 once the global route holds back a tenth of M6 and M7 (run T21).
- Global routing with no overflow, and a detailed route of the current
  RTL to no violation in 74 minutes at 10 threads with a peak of 24.6
  GB, within the machine's 48 GB (run R22).
- A complete sign-off run of the current layout in both modes at SS, TT and FF (run V14 on R23, see `runs/31_eco_route_neighbours.rst`), with every miss in `signoff/pending`: lock, size, design, bench, coverage, mutants, gate-level simulation on the final netlist, structure, equiv, crossings, lvs, drc, routing, placement, grid, macros, power, parasitics, corners, sdc, constrained, exceptions and goals passed.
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

- The ECO stage's route. The stage repairs hold at FF in `func`, the
  scan clock legs, hold at SS and FF in `shift`, and setup at SS in
  `func`, each on extracted parasitics, then routes what it changed.
  Routing the routed nets over its new cells again as well (run E7)
  did not converge: 62 violations after 55 passes, and three restarts
  on pins without an access point. Its routed setup fell to -61.2 ps,
  because the repair had timed the nets it changed with no wire at
  all; the repair now gives them placement estimates (trials E8 and
  E9). The next trial routes every signal net again from its guide.
  See `runs/31_eco_route_neighbours.rst`.
- Static IR drop: 2.85% on VDD and 2.88% on VSS at the NPH0 macro (V14), against 1.60% and 1.89% in run V1, before the grid's via cut pitch was widened for the router's memory (commit 3adff40). Not yet diagnosed further.
- In shift the RX domains saw `scan_ck` 69.4 and 77.6 ps after
  `lclk`'s mean at SS on R22's final layout (scan clock report, 30 ps
  allowed). The ECO stage now sets each RX mux's scan leg on the
  extracted wires: 17.1 and 18.7 ps at SS, -18.9 and -19.6 ps at FF on
  R23 (before the ECO route). The `scan_en` leaf of 156 SE pins is gone
  in R23 (commit 59f98c6, at most 24 pins a leaf in run T22).
- Hold: the hold stage takes 10,889 `func` and 6,314 `shift` buffers
  before global route (runs H8 and R22).
- Clocks: V14 holds the 526 listed RX capture registers apart from their clock's mean; each lane's `capture_ctrl_q[0]`, which synthesis names `write_enable`, was not listed and missed port skew by 83.5 and 82.8 ps at SS. The configuration now lists it; no run has judged that yet.
- The `rtl` check reports 601 registers on R23's final netlist (run
  V14, the tool item tried again), 600 on R22's and 601 on the placed
  one. The same placed database with every SI pin put back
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
- The cell count is 3.7 times the estimate of 50,000, within the
  sign-off ceiling of 340,000; nothing was padded or cut. Flops that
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
setup and slew that keep every wire; `FINAL_INPUT` names the database
that `make final` fills, 6_eco_swap by default), `make final`, `make gds`,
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
`runs/signoff.csv`). The sign-off command alone took 3 hours 13 minutes on R23's
final layout (run V14), most of it in the constraint audit of each mode
and in the routing check. `ROUTE_END_ITER` sets the last pass of the detailed
route, counted from 0 (64 by default; run R12 used 1). Each stage
reruns when the content of its inputs changes, so a change of the RTL
rebuilds every stage after synthesis.

Figures in this file come from the runs named in the table; the run records
are in `runs/`.
