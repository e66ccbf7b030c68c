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

The block is not signed off. The final layout is run R23's route repaired by the ECO stage: its repair steps, a route of every signal net from its guide (run E10: no router violation in 8 passes, 3,735 s, peak 24.1 GB at 10 threads), and threshold swaps that keep every wire (run E12). Sign-off run V15 (commit cb49166) judged E10's final layout, before the swaps: 24 checks passed, among them routing, drc, lvs, gatesim, crossings, equiv, structure, power and goals, and it ended `SIGNOFF FAIL` because the clocks check's entry named no register. Setup at SS (-13.8 ps), hold at FF (-6.9 ps in `func`, -7.7 ps in `shift`), 26 slew pins at SS, the static IR drop (2.88%) and the `rtl` tool item were open there. Run V16, a sign-off run of slack, electrical and clocks on the final layout after the swaps (commit 41e1379), passed setup at SS (+0.5 ps) and every slew and capacitance limit; hold at FF still misses by 6.9 ps in `func` and 7.7 ps in `shift`, and the clocks check had not finished when this state was recorded, so the RX capture clocks' entry is still unjudged. The grid's M8 straps now stand every 8 um (commit 90372e2), which halves the drop in the grid trial (D1, 1.45%), but no layout with that grid is routed yet. The figures of this file therefore come from layouts that the flow built before that commit: R23's route (flow of commit 0e1578b), the ECO stage of commit cb49166 and the swap step of commit 70f7a23; `make` from the current commit builds the 8 um grid, whose route and sign-off have not been run. Every lane target holds at SS and FF on the final layout (run W4). See `runs/32_eco_full_route.rst`.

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
| Setup at SS, `func` | slack at least 0 | +0.5 ps on the final layout in sign-off, after the swap step (35 cells to SLVT); -13.8 ps at 12 endpoints on the ECO route before it (worst the packer's `window_low[1][229]`), and -37.4 ps at 150 on R23's route | V16 on E12, 41e1379; V15 on E10, cb49166; V14 | met |
| Hold at FF and SS | slack at least 0 | `func` FF -6.9 ps at 2 endpoints (a scan hop `pq_beat_data[299]` to `pq_beat_data[2]/SI` and an SRAM write-data pin); `shift` FF -7.7 ps at 6 (RX pointer synchronizers); SS and TT met in both modes; extracted on the ECO layout; the swap step leaves hold as it was | V15 on E10, cb49166; E12, 70f7a23 | open |
| Cells | about 50,000; sign-off ceiling 340,000 | 187,531 at synthesis, 213,017 in the final layout with trees, repair and hold buffers; 169,691 in the size check, which passes | S24, d805dd2; design report and V11 on R22, 2d530c0 | 3.7 times the estimate at synthesis; size check passes |
| Outline | 1.3:1 at 56%; die at most 75,000 um2, height over width 1.28 to 1.32 | core 234.85 x 304.56 um, die 239.17 x 313.20 um (74,907 um2, 1.310), 56.7% for the current netlist, whose 56% core would have made a die of 75,764 um2 | P22 floorplan, 768e480; G8 | met |
| SLVT share | at most 32% | 1.89% of 214,210 cells on the final layout | design report W4 on E12, 41e1379 | met |
| TX lane window | every bit stable 400 ps either side of `tx_ckN`; arrivals within 100 ps | setup slack at least 15.0 ps, hold at least 37.5 ps, spread at most 55.0 ps at SS; 48.5, 51.8 and 29.2 ps at FF; extracted on the final layout | lane report W4 on E12, 41e1379 | met |
| RX capture insertion and skew | 200 ps, 50 ps | at most 137.3 ps, skew at most 7.4 ps at SS; 79.6 ps, 8.1 ps at FF; setup and hold slack of the 264 capture paths at least 214.0 ps; extracted on the final layout | lane report W4 on E12, 41e1379 | met |
| `lclk` insertion and skew | 350 ps, 80 ps | 263.5 to 318.6 ps, skew 55.1 ps at SS; 180.9 to 232.6 ps, skew 51.7 ps at FF; extracted on the final layout | clock report W4 on E12, 41e1379 | met |
| Global route | no overflow | 0 on every layer, 2,360,507 um (R23); 0 with the 8 um M8 grid, which takes 0.7% of the M6 resource (D1) | R23, 0e1578b; D1, 90372e2 | met |
| Detailed route | no violation | ECO route of every net: 0 after 8 passes (75,720, 12,788, 9,703, 307, 3, 1, 1, 0), 3,735 s, peak 24.1 GB at 10 threads; sign-off routing check passes | E10, cb49166; V15 on E10 | met |
| Slew and capacitance | library limits | no pin over at SS, TT or FF in either mode on the final layout, after the swap step gave 9 drivers SLVT; 26 pins at SS on the ECO route before it, 556 on R23's route | V16 on E12, 41e1379; V15 on E10, cb49166; V14 | met |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 for the grid; nothing above M7 in sign-off | V2, e542741 | met |
| Static IR drop | at most 2.5% per rail | 2.85% on VDD and 2.88% on VSS at the NPH0 macro with the 16 um M8 grid of the final layout; 1.45% on VSS with the 8 um grid of commit 90372e2 in the grid trial, not yet routed; estimates (SRAM power from their Liberty files plus the specification's figures, as sign-off counts it) | V15 on E10, cb49166; D1, 90372e2 | missed on the final layout |
| Power | (reported) | 162.3 mW at TT on the bench's workload, of which macros 75.4 mW, clock trees 22.1 mW, registers 41.6 mW and logic 23.2 mW; estimate (SRAM power from their Liberty files plus the specification's figures) | V15 on E10, cb49166 | reported |
| DRC and LVS | no class of error beyond a stock block's | drc 3 of 3 (75,662 markers, all in 16 rules that stock blocks break too), lvs 7 of 7 | V15 on E10, cb49166 | met |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20 caught; the survivor is listed under Open | G8, 53c81ed | met |
| Coverage | 90% lines and branches | 99.88% of lines, 99.18% of branches; passes in G8 | coverage on d805dd2 (RTL of S24); G8, 53c81ed | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock, none ending on a synchronizer | 16 chains of 1,379 to 3,081 flops; the shift simulation passes on the final database; crossings passes on the routed netlist | scan-sim W4 on E12, 41e1379; V15 on E10, cb49166 | met |
| Equivalence, structure, crossings | pass | equiv 6 of 6, structure 7 of 7 and crossings 10 of 10 on E10's final netlist; rtl 5 of 6, 601 registers reported on the stitched netlist, 7 of 7 with the chains undone (tool item, tried again in V15) | V15 on E10, cb49166; V10 | open (rtl, tool) |
| Gate-level bench | pass from random starts | 24 of 24 runs on E10's final netlist; the four-state reset check finds no control output unknown on the final netlist | V15 on E10, cb49166; xcheck W4 on E12, 41e1379 | met |
| Sign-off in `func` and `shift` | SIGNOFF PASS | V15 on E10's final layout: `SIGNOFF FAIL`, 24 checks passed, clocks did not run (its entry named no register), rtl (tool), ir, slack and electrical open; 2 h 44 min at 12 jobs. V16 on the final layout (slack, electrical, clocks): electrical passes, slack open on hold at FF only, clocks not finished | V15 on E10, cb49166; V16 on E12, 41e1379 | open |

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
  which stay build outputs). The committed views are those of the
  final layout after the swap step (run W4), and the sign-off
  configuration compares them with the ones it finds built
  (`[[rebuilt]]`, 10 of 10 on W3's build of E10's layout in V15).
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
  extracted parasitics at SS and FF (`doc/lane_report.rst`, run W4 on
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

- Hold at FF: -6.9 ps at 2 endpoints in `func` and -7.7 ps at 6 in
  `shift` on the ECO route (V15), where the repair had left +0.6 and
  +5.0 ps before it (E9). A threshold swap cannot slow a path without
  RVT cells, so these wait for the next route, for which the repair's
  hold margin is now 10 ps (trial E11: 0.2% more area).
- Static IR drop: 2.85% on VDD and 2.88% on VSS at the NPH0 macro on the
  final layout (V15). The grid trial (`make grid-share`, run D1) puts
  69% of it in the narrow M5 straps that carry each SRAM's current up to
  8 um to the M8 mesh, and 40% in the stacks up to M8. With M8 straps
  every 8 um (commit 90372e2) the trial gives 1.45% and the global route
  loses 0.7% of M6; that grid is not yet routed in detail. Sign-off adds
  the specification's SRAM power to each macro's own Liberty power
  (2.82 mW each), so it counts 5.82 mW for an NPH macro where the
  specification assumes 3 mW; with the specification's figures alone the
  trial gives 1.51% on the 16 um grid. The locked `[power]` table
  therefore overstates the requirement, and the row in `signoff/pending`
  says so.
- In shift the RX domains see `scan_ck` 17.3 and 17.8 ps late at SS
  and 21.9 and 24.4 ps early at FF against `lclk`'s mean (30 ps
  allowed, scan clock report W4 on the final layout), set by the ECO
  stage's leg step; this target is met.
- Hold: the hold stage takes 10,889 `func` and 6,314 `shift` buffers
  before global route (runs H8 and R22).
- Clocks: V15 did not judge the RX capture clocks, because the
  `[[timing.offset]]` entry named each lane's `write_enable` register
  without the `$_SDFF_PN0_` suffix that synthesis gives it. The entry
  now ends in `*`. Run V16 started the check on the final layout, but it
  had not reported when this state was recorded, while the run's
  constraint audit was still going.
- The `rtl` check reports 601 registers on E10's final netlist (run
  V15, the tool item tried again), as on R23's (V14), 600 on R22's and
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
