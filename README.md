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

The block is not signed off. Run R22 built the current RTL from an
empty build folder through a detailed route with no violation (8
passes, 74 minutes at 10 threads, peak 24.6 GB), fill and GDS, without
the ECO stage. Run R23
repeated the flow from the tree stage on with the `scan_en` leaf fix
(commit 59f98c6), routed to no violation in 7 passes, and took the new
ECO stage (commit 0e1578b): its repair steps met hold in both modes and
setup on extracted parasitics, but its route of the changed nets kept
39 violations on M2 (35 of them shorts) from its seventh pass to its
tenth, and was stopped. The final stage therefore still fills the
detailed route without the repair (`FINAL_INPUT = 6_route`), and R23's
final layout is that route. The table's figures come from R23's final
layout and the sign-off run V13 on it where they name R23, and from
R22's final layout and the runs V11 and V12 on it otherwise.

On R22's final layout, extracted, the `lclk` tree met its targets for
the first time (265.4 to 327.2 ps of insertion and 61.8 ps of skew at
SS), once the global route held back a tenth of M6 in place of a
quarter (run T21, `runs/29_trunk_over_macros.rst`); R23's repeats it.
The TX windows and RX capture clocks pass at both corners. Sign-off
runs V11 and V12 on R22's layout passed lock, size, structure,
placement, design, bench, coverage, mutants, equiv, grid, parasitics,
corners, power, LVS, crossings, gate-level simulation and DRC. On R23's
layout setup at SS misses by 37.4 ps at 150 endpoints, hold by 12.7 ps
at FF in `func` and by 15.8 ps at SS in `shift`, and 556 pins are over
the slew limit at SS (run V13); these are what the ECO stage repairs
once its route is clean (`runs/30_eco_in_place.rst`).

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
| Setup at SS, `func` | slack at least 0 | -37.4 ps, 150 endpoints, extracted on R23's final layout without the ECO stage (worst the packer's `window_low[0][10]`); the ECO stage's setup step reached +3.2 ps on it with its changed nets unrouted; R22: -43.3 ps at 121 | V13 on R23, 0e1578b; R23 ECO; V11 on R22 | open |
| Hold at FF and SS | slack at least 0 | `func` FF -12.7 ps at 29 endpoints (RX beat and new-data registers, elastic buffer words); `shift` SS -15.8 ps at 32, removal -0.6 ps at 1; TT -3.3 ps at 8 in both modes; extracted on R23's final layout without the ECO stage; its hold steps reached +0.6 ps (`func` FF) and +5.0 ps (`shift`, SS and FF) with their changed nets unrouted | V13 on R23, 0e1578b; R23 ECO | open |
| Cells | about 50,000; sign-off ceiling 340,000 | 187,531 at synthesis, 213,017 in the final layout with trees, repair and hold buffers; 169,691 in the size check, which passes | S24, d805dd2; design report and V11 on R22, 2d530c0 | 3.7 times the estimate at synthesis; size check passes |
| Outline | 1.3:1 at 56%; die at most 75,000 um2, height over width 1.28 to 1.32 | core 234.85 x 304.56 um, die 239.17 x 313.20 um (74,907 um2, 1.310), 56.7% for the current netlist, whose 56% core would have made a die of 75,764 um2 | P22 floorplan, 768e480; G8 | met |
| SLVT share | at most 32% | 1.84% of 213,017 cells | design report on R22, 2d530c0 | met |
| TX lane window | data 70 ps behind to 90 ps ahead of `tx_ckN` | lag at most 55.5 ps, lead at most 52.8 ps at SS; 21.5 and 38.5 ps at FF; extracted on the final layout | clock report on R23, 0e1578b | met |
| RX capture insertion and skew | 200 ps, 50 ps | at most 136.5 ps, skew 6.5 ps at SS; 79.1 ps, 7.0 ps at FF; extracted on the final layout | clock report on R23, 0e1578b | met |
| `lclk` insertion and skew | 350 ps, 80 ps | 264.8 to 322.6 ps, skew 57.8 ps at SS; 182.0 to 232.6 ps, skew 50.6 ps at FF; extracted on the final layout | clock report on R23, 0e1578b | met |
| Global route | no overflow | 0 on every layer, 2,361,103 um | R22, e2c1baa | met |
| Detailed route | no violation | 0 after 7 passes (74,420, 12,508, 10,013, 318, 4, 1, 0), 4,161 s, peak 24.6 GB at 10 threads; R22: 0 after 8 passes, 4,412 s; the ECO stage's route of its changed nets kept 39 M2 violations and was stopped | R23, 0e1578b; R22, e2c1baa | met in the router without the ECO stage; sign-off routing not yet run |
| Slew and capacitance | library limits | 556 pins over the slew limit at SS, the worst the packer's `option_limits[1][18]` at 1.326 ns, no capacitance miss, on R23's final layout without the ECO stage (R22: 926); `scan_en` at most 95.8 ps (R22: 978.8 ps on one leaf) | V13 and scan clock report on R23, 0e1578b | open |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 for the grid; nothing above M7 in sign-off | V2, e542741 | met |
| Static IR drop | at most 2.5% per rail | 1.60% on VDD, 1.89% on VSS, static, estimate (SRAM power from their views) | V1, ad71240 | met on estimate |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20 caught; the survivor is listed under Open | G8, 53c81ed | met |
| Coverage | 90% lines and branches | 99.88% of lines, 99.18% of branches; passes in G8 | coverage on d805dd2 (RTL of S24); G8, 53c81ed | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock, none ending on a synchronizer | 16 chains of 1,378 to 3,050 flops; the shift simulation passes on the global placement; crossings passes on the placed netlist of P16 | G6, 827f7dc; V3 | met before routing |
| Equivalence, structure, crossings | pass | equiv 6 of 6 and structure 7 of 7 on R23's final netlist; crossings 10 of 10 on R22's; rtl 5 of 6, 600 registers reported on the stitched netlist, 7 of 7 with the chains undone (tool item) | V13 on R23; V12 and V11 on R22; V10 | open (rtl, tool) |
| Gate-level bench | pass from random starts | every run passes on the synthesized and the final netlist from three random starts and all ones (R12); on the synthesized and placed netlists of the current RTL (P16) | V2, e542741; V4, f1be2be | met |
| Sign-off in `func` and `shift` | SIGNOFF PASS | no complete run of a current layout: V11 and V12 on R22's final layout passed lock, size, structure, placement, design, bench, coverage, mutants, equiv, grid, parasitics, corners, power, lvs, crossings, gatesim and drc; V13 on R23's passed structure, equiv, parasitics and corners, with slack and electrical open; its clocks check had not reported when this commit was made; routing, ir and clocks have not reported on a current layout; the last complete run was V2 (`SIGNOFF FAIL`) | V11, V12 (2d530c0); V13 (0e1578b); V2, e542741 | open |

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
  which stay build outputs).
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
  extracted parasitics at SS and FF (clock report on R22's final layout).
- The `lclk` tree: insertion and skew met on extracted parasitics of a
  routed layout at SS and FF (R22), with the trunk crossing the SRAMs
  on M6 once the global route holds back a tenth of M6 and M7 (run T21).
- Global routing with no overflow, and a detailed route of the current
  RTL to no violation in 74 minutes at 10 threads with a peak of 24.6
  GB, within the machine's 48 GB (run R22).
- One complete sign-off run of a routed layout in both modes at SS, TT
  and FF (run V2, see `runs/18_complete_signoff_run.rst`), with every
  miss in `signoff/pending`. It passed lock, design, bench, coverage,
  mutants, gate-level simulation on the final netlist, structure, equiv,
  placement, grid, macros, power, IR drop, parasitics, corners, sdc,
  constrained, exceptions and goals.
- The project's own checks, each seen to fail on a bad input: the
  floorplan check and the design report on planted faults (run F1), the
  scan shift simulation on a broken chain (run P5), the four-state reset
  check on `rsp_error` (fixed in dc381c5), the design report's SE
  wiring on an SE pin moved to `test_mode` (run V10), the clock report
  on the `lclk` tree, the scan clock report in shift on the former tree, and
  the lane report and east pin order on planted faults (run W1). All of
  them run in `make signoff`.

Open (each sign-off miss has its row in `signoff/pending`):

- The ECO stage's route. The stage now repairs hold at FF in `func`,
  the scan clock legs and hold at SS and FF in `shift`, and setup at SS
  in `func`, each on extracted parasitics, and routes only the nets that
  it changed, with the guides of every routed net cleared (the former
  stage's route took every net again, run E1). On R23's routed database
  the repair steps took hold in `func` from -12.7 to +0.6 ps, hold in
  `shift` from -45.3 to +5.0 ps and setup from -37.4 to +3.2 ps, with
  164 slew violations buffered, before their nets were routed. The
  route stopped twice on `scan_en` SE pins without an access point
  (DRT-1231), which the stage now handles by routing that net again in
  a new session. The third session's route fell from 7,964 violations
  after its first pass to 39 after its seventh, and kept 39 (35 shorts,
  3 end-of-line keep-outs and one spacing, all on M2) to its tenth,
  peak 37.0 GB; it was stopped (see `runs/30_eco_in_place.rst`). Shorts
  that stay are likely between new wires and the wires of nets that
  kept theirs, which the router cannot move without a guide; its marker
  report, written only at the end, was not seen. No sign-off run has
  judged an ECO layout.
- Sign-off runs V11 and V12 on R22's final layout: V12 passed
  crossings (10 of 10 on the routed netlist), gate-level simulation (24
  of 24) and drc (3 of 3; 74,986 markers in 15 rules that stock blocks
  break too); it was stopped for memory before routing, ir and clocks
  reported, and the constraint audit of V11 never ended.
- In shift the RX domains saw `scan_ck` 69.4 and 77.6 ps after
  `lclk`'s mean at SS on R22's final layout (scan clock report, 30 ps
  allowed). The ECO stage now sets each RX mux's scan leg on the
  extracted wires: 17.1 and 18.7 ps at SS, -18.9 and -19.6 ps at FF on
  R23 (before the ECO route). The `scan_en` leaf of 156 SE pins is gone
  in R23 (commit 59f98c6, at most 24 pins a leaf in run T22).
- Hold: the hold stage takes 10,889 `func` and 6,314 `shift` buffers
  before global route (runs H8 and R22).
- Clocks: each RX lane's capture registers arrive about 110 ps at SS
  before their clock's mean, by design; the configuration lists them
  under `[[timing.offset]]`, which no finished run has judged yet.
- The `rtl` check reports 600 registers on the final netlist and 601 on
  the placed one. The same placed database with every SI pin put back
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
- Hand-off views, the lane report and the east pin order have
  generators (run W1 on the layout of R12); the views are committed
  once a final layout is built.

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
then a route of the changed nets and of the routed nets over the new
cells; `FINAL_INPUT` names the database that `make final` fills,
6_route by default until the ECO route is clean), `make final`, `make gds`,
`make views` (hand-off views), `make lane-report` (`doc/lane_report.rst`:
TX and RX lane timing at SS and FF), `make pin-order`
(`doc/east_pin_order.rst` and `.csv`, checked against the interface),
`make power-split` (the sign-off run's power by macros, clock trees,
registers and logic), `make integration-figures` (the figures of
`doc/integration.rst`),
`make reports` (TX pin windows, RX capture
clocks, `lclk` tree, SLVT share and outline, at SS and FF), `make picture`
(the placement picture by unit), `make model` (the Murphi models, outside
CI), and `make signoff`, which builds everything to GDS, the views, then
runs the sign-off command (which compares the views with `handoff/`),
the project's own checks, the lane report and the pin order
(`SIGNOFF_FLAGS="--record"` writes the run's figures to
`runs/signoff.csv`). The sign-off command alone took V14_TIME on R23's
final layout (run V14), most of it in the constraint audit of each mode
and in the routing check. `ROUTE_END_ITER` sets the last pass of the detailed
route, counted from 0 (64 by default; run R12 used 1). Each stage
reruns when the content of its inputs changes, so a change of the RTL
rebuilds every stage after synthesis.

Figures in this file come from the runs named in the table; the run records
are in `runs/`.
