# Tully-TLP

Tully-TLP is a PCIe 6.0 flit-mode TLP request generator for one x8 link:
one flat block, `tully_tlp`, in ASAP7 at 1.0 GHz. It turns fabric loads and
stores into memory read and write TLPs, sends the completions of a completer
neighbor in the same stream, and returns read data from the link to the
fabric. It holds 2,048 outstanding reads, nine SRAM macros, and
source-synchronous TX and RX lanes (256 data and 8 control bits each, two of
each) to the link controller.

![Run P22 after placement, cells coloured by unit](runs/p22_placement.png)

The picture shows run P22, the current RTL and flow after placement, on
a die of 239.17 x 313.20 um (north up). Dark grey boxes are the nine
SRAM macros, and the colours mark the units:

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| red | fabric intake | magenta | TLP packer |
| orange | window map | dark red | TX lanes |
| yellow | posted queue | navy | RX lanes |
| lime | non-posted queue | teal | flit receiver |
| green | completion slots | brown | completion receiver |
| cyan | issue arbiter | blue | credit tracker |
| purple | tag allocator | light grey | top-level logic and trees |

The fabric port's pins lie on the west edge, the completer neighbor's on
the north edge and the test pins on the south edge. The east edge holds
the link controller's lanes from north to south: TX lane 0, TX lane 1,
`lclk`, RX lane 0 and RX lane 1, each lane's clock pin in the middle of
its 264 pins.

The block is not signed off. One complete sign-off run of a routed
layout in both modes at SS, TT and FF (run V2: the RTL of commit 89d08d7
routed with the flow of commit ad71240 in run R12, judged at commit
e542741) ended `SIGNOFF FAIL`: 19 checks passed, routing and clocks
failed, and size, rtl, crossings, drc, lvs, slack and electrical are open
with their rows in `signoff/pending`. Its detailed route was stopped
after two passes, so that layout has shorts and spacing errors.

The RTL and flow of this commit have not been routed to the end. The
runs since V2 changed four things, each measured on its own:

- Synthesis keeps every flop as its own cell. Merged flops of equal D
  (the three `lrst_n` reset synchronizers in one, pointer MSBs in their
  Gray bit) had left RTL registers without a partner. With every flop
  kept, the `rtl` check passes on the synthesized netlist, 7 of 7 items
  (commit 82e15e7); it has not yet run on a placed or routed netlist.
- The packer's start decision and five other deep cones were cut by
  registers, with the ports' behavior unchanged: the worst register
  without wires went from 104.2 to 233.2 ps at SS (runs S14 and S24).
  Placements of the netlists before this change ended between -36.6
  and -300.1 ps, as the global placement happened to keep these cones
  together or not (runs P19 to P21); the current RTL places at -38.3 ps
  with the TX ports on ideal clocks and -24.7 ps at a register (run
  P22).
- The grid takes one V1 cut every 0.54 um between the stacked M1 and M2
  rails, in place of one every 42 nm, and at most six rows in each
  M5-to-M8 stack. The detailed router's first pass then peaked at 43.8
  GB in place of 47.8 (runs M2 and R16); a clip of the grid lost its
  M6 width errors.
- The `lclk` trunk stands by its sinks, the RX elastic buffer's entry
  gates are cloned as `lclk`'s are, each SRAM clock has a tap of its
  own, and `scan_en` and `test_mode` have trees by location.

The current RTL and flow reach global route with no overflow and setup
met at SS on the routed estimate (+0.033 ps, run R18, commit 768e480),
with the TX windows and RX capture clocks passing. The `lclk` tree
meets its targets at the tree stage (258.2 to 319.0 ps, skew 60.8 ps at
SS, run T19) but not on the routed estimate (275.6 to 414.5 ps, skew
138.9 ps at SS). Hold takes 10,889 buffers in `func` and 6,314 in
`shift` (run H8). A rebuild of commit 84d6887 from an empty build
folder repeats these figures (run R21). The detailed route of this pass
has run its first pass only: 76,698 router violations at a peak of 25.3
GB at 10 threads, with the trunk at double spacing on M6 and M7 (run
R20); double width is illegal there and left rectangle-only errors (run
R19). The ECO stage and sign-off have not been run on this pass.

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
| Setup at SS, `func` | slack at least 0 | +0.033 ps, no failing endpoint, on the global route estimate of the current RTL; -96.0 ps and 1,201 endpoints extracted on the last routed layout (R12) | R18, 768e480; V2, e542741 | met on the estimate; not routed |
| Hold at FF | slack at least 0 | hold stage on the current RTL: 10,889 buffers in `func` (9,159 endpoints, -5.4 ps left at a scan input) and 6,314 in `shift`; extracted on R12: `func` -28.7 ps, `shift` -164.1 ps | H8, 768e480; V2, e542741 | open |
| Cells | about 50,000; sign-off ceiling 340,000 | 187,531 at synthesis of the current RTL; 167,505 without buffers and ties in the size check of S14, which passes | S24, d805dd2; S14, 0175c8f | 3.7 times the estimate; size check passes |
| Outline | 1.3:1 at 56%; die at most 75,000 um2, height over width 1.28 to 1.32 | core 234.85 x 304.56 um, die 239.17 x 313.20 um (74,907 um2, 1.310), 56.7% for the current netlist, whose 56% core would have made a die of 75,764 um2 | P22 floorplan, 768e480; G8 | met |
| SLVT share | at most 32% | 2.27% of 205,034 cells (0.9% after placement of P16) | design report on R12, ad71240 | met |
| TX lane window | data 70 ps behind to 90 ps ahead of `tx_ckN` | lag at most 51.2 ps, lead at most 58.0 ps at SS (18.0 and 43.2 ps at FF) on the global route estimate of the current RTL; 20.5 and 51.9 ps at SS extracted on R12 | clock report on R18, 768e480; R12 | met on the estimate |
| RX capture insertion and skew | 200 ps, 50 ps | at most 142.8 ps, skew 7.4 ps at SS (83.9 ps, 8.0 ps at FF) on the global route estimate of the current RTL; 160.0 ps, 6.6 ps at SS extracted on R12 | clock report on R18, 768e480; R12 | met on the estimate |
| `lclk` insertion and skew | 350 ps, 80 ps | 275.6 to 414.5 ps, skew 138.9 ps at SS; 187.7 to 298.8 ps, skew 111.1 ps at FF; global route estimate of the current RTL (258.2 to 319.0 ps, skew 60.8 ps at the tree stage, T19) | clock report on R18, 768e480 | open |
| Global route | no overflow | 0 on every layer, 2,442,948 um | R18, 768e480 | met |
| Detailed route | no violation | 76,698 after the first pass of the current pass's route, peak 25.3 GB at 10 threads; 73,616 after R15's first pass at 43.8 GB; 10,325 after two passes of R12 (9,386 rule violations and 618 shorts in sign-off) | R20, 84d6887; R16, 0175c8f; R12, V2 | open |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 for the grid; nothing above M7 in sign-off | V2, e542741 | met |
| Static IR drop | at most 2.5% per rail | 1.60% on VDD, 1.89% on VSS, static, estimate (SRAM power from their views) | V1, ad71240 | met on estimate |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20 caught; the survivor is listed under Open | G8, 53c81ed | met |
| Coverage | 90% lines and branches | 99.88% of lines, 99.18% of branches; passes in G8 | coverage on d805dd2 (RTL of S24); G8, 53c81ed | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock, none ending on a synchronizer | 16 chains of 1,378 to 3,050 flops; the shift simulation passes on the global placement; crossings passes on the placed netlist of P16 | G6, 827f7dc; V3 | met before routing |
| Equivalence, structure, crossings | pass | structure 7 of 7 and crossings 10 of 10 on the hold stage's netlist of the current pass; rtl 5 of 6 there (601 of 42,930 registers differ); equiv 6 of 6 on R12 | V5, 84d6887; V2 | open (rtl) |
| Gate-level bench | pass from random starts | every run passes on the synthesized and the final netlist from three random starts and all ones (R12); on the synthesized and placed netlists of the current RTL (P16) | V2, e542741; V4, f1be2be | met |
| Sign-off in `func` and `shift` | SIGNOFF PASS | `SIGNOFF FAIL`: 19 passed; failed routing and clocks; open size, rtl, crossings, drc, lvs, slack, electrical | V2, e542741 | open |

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
  extracted parasitics at SS and FF (clock report on R12).
- Global routing with no overflow (runs R6 to R18).
- One complete sign-off run of a routed layout in both modes at SS, TT
  and FF (run V2, see `runs/18_complete_signoff_run.rst`), with every
  miss in `signoff/pending`. It passed lock, design, bench, coverage,
  mutants, gate-level simulation on the final netlist, structure, equiv,
  placement, grid, macros, power, IR drop, parasitics, corners, sdc,
  constrained, exceptions and goals.
- The project's own checks, each seen to fail on a bad input: the
  floorplan check and the design report on planted faults (run F1), the
  scan shift simulation on a broken chain (run P5), the four-state reset
  check on `rsp_error` (fixed in dc381c5), the clock report on the
  `lclk` tree, the scan clock report in shift on the former tree, and
  the lane report and east pin order on planted faults (run W1). All of
  them run in `make signoff`.

Open (each sign-off miss has its row in `signoff/pending`):

- The next pass. The current RTL and flow reach global route (run
  R18); detailed routing to the end, the ECO stage (now in the main
  path of `make signoff`), fill, GDS and sign-off have not been run on
  them.
- Detailed route: no route of the current pass has run to its end.
  Its first pass ended with 76,698 violations, most of them on M2, at a
  peak of 25.3 GB (run R20, cut off with its machine); run R16's first
  pass on the former pass peaked at 43.8 GB. The cause of the lower
  peak has not been isolated. The M2 rails over every row are
  the next cut to try. The layout of V2 still stands as the last routed
  one (321 shorts in LVS, spacing errors in DRC).
- The `lclk` tree misses on the global route estimate of R18: 414.5 ps
  of insertion and 138.9 ps of skew at SS, 111.1 ps of skew at FF,
  against 319.0 and 60.8 ps at the tree stage. The upper trunk and the
  global route stage's own trunk sizing, which reads parasitics that a
  size change leaves stale (run R14), are the next to examine.
- Setup at SS is met on the global route estimate (run R18) but has
  not been measured on extracted parasitics of a routed layout; one
  register keeps 233.2 ps without wires, under the 250 ps aimed at
  (`u_window_map.middle_limit`).
- Hold: 10,889 `func` and 6,314 `shift` buffers on the current RTL (run
  H8; 11,610 in `shift` before the scan clock legs, run H7). With the
  new trees on P21, 2,068 of 5,073 endpoints before repair were the RX
  elastic buffer's words, whose tree still arrives about 85 ps after the
  capture branch (run T18).
- Electrical: 650 pins over the slew limit at SS on the layout of V2;
  `scan_en` and `test_mode` now have trees by location (102.8 and 79.2
  ps of slew at SS on the placement estimate), and the ECO stage
  repairs slew first; not yet routed.
- Clocks: each RX lane's capture registers arrive about 110 ps at SS
  before their clock's mean, by design; the configuration lists them
  under `[[timing.offset]]`, which no run has judged yet. The SRAM taps
  may put an SRAM up to one trunk level ahead of its registers.
- The `rtl` check passed on the synthesized netlist with every flop
  kept (commit 82e15e7), before the window map's split adds. On the hold
  stage's netlist of the current pass, 601 of 42,930 register next
  states differ: 600 RTL registers of the window map's `fabric_limit`
  and `translation` and of `rsp_id` have no partner, and 21 netlist
  registers none (run V5). Outputs, clocks, resets and SRAM inputs are
  proved equal. The check passes, 7 of 7, on the floorplan database
  of the same pass (run V6), so a stage between placement and hold
  brings the difference; it has not been narrowed to a stage.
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
both modes), `make grt`, `make route`, `make eco` (setup and hold repair
on the routed database, one step a session), `make final`, `make gds`,
`make views` (hand-off views), `make lane-report` (`doc/lane_report.rst`:
TX and RX lane timing at SS and FF), `make pin-order`
(`doc/east_pin_order.rst` and `.csv`, checked against the interface),
`make integration-figures` (the figures of `doc/integration.rst`),
`make reports` (TX pin windows, RX capture
clocks, `lclk` tree, SLVT share and outline, at SS and FF), `make picture`
(the placement picture by unit), `make model` (the Murphi models, outside
CI), and `make signoff`, which builds everything to GDS and runs the
sign-off command, the project's own checks and the views
(`SIGNOFF_FLAGS="--record"` writes the run's figures to
`runs/signoff.csv`). The sign-off command alone took 3.6 hours on the
routed layout (run V2), most of it in the constraint audit of each mode
and in the routing check. `ROUTE_END_ITER` sets the last pass of the detailed
route, counted from 0 (64 by default; run R12 used 1). Each stage
reruns when the content of its inputs changes, so a change of the RTL
rebuilds every stage after synthesis.

Figures in this file come from the runs named in the table; the run records
are in `runs/`.
