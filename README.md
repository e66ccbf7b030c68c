# Tully-TLP

Tully-TLP is a PCIe 6.0 flit-mode TLP request generator for one x8 link:
one flat block, `tully_tlp`, in ASAP7 at 1.0 GHz. It turns fabric loads and
stores into memory read and write TLPs, sends the completions of a completer
neighbor in the same stream, and returns read data from the link to the
fabric. It holds 2,048 outstanding reads, nine SRAM macros, and
source-synchronous TX and RX lanes (256 data and 8 control bits each, two of
each) to the link controller.

![Run R12 after detailed routing, cells coloured by unit](runs/r12_route.png)

The block is not signed off. A sign-off run of a routed layout in both
modes (run V1, of the RTL at 89d08d7 with the flow of commit ad71240)
judged 21 checks before it was stopped for time, without a verdict;
each miss it printed is listed under "What is closed and open" and in
`signoff/pending`. Its detailed route (run R12) was stopped
after two passes with 10,325 violations left, so the layout still has
shorts and spacing errors. The RTL passes all twelve bench runs, on RTL
and on the synthesized and final netlists from random starts, and the
bench catches all 30 drawn mutants. The TX pin windows and the RX capture
clocks meet their targets on extracted parasitics at SS and FF; the
`lclk` tree does not (420.6 ps of insertion and 106.2 ps of skew at SS).

## RTL freeze

The RTL was frozen at commit 8a938fe. At 56% utilization and a height 1.3
times the width, its synthesized netlist (run S6: 27,507 um2 of cells after
scan replacement, and 12,536 um2 of SRAM macros) gives a core of
234.52 x 304.56 um and a die of 238.84 x 313.20 um (run P6). Later RTL
changes need a reason from a report, a review finding or a failing test.
Two have been made since. Commit 9bd619b flushes a lone flit start from
its own RX lane only, for the failing resets case of finding R23 (see
`runs/12_random_start_and_receiver_flush.rst`); the changed RTL has
184,347 cells and 27,523 um2 after scan replacement, so the core is one
placement site wider (core 234.58 x 304.56 um, run P8; die 238.90 x
313.20 um in the design report on run R12). Commit 89d08d7 takes
the tag lookup off the completion receiver's pop condition, which was
the worst path after placement (-131.5 ps, run P9) and after the tree's
repair (-99.2 ps, run H3); it adds 13 cells (run S9, see
`runs/16_trunk_on_m6_m7.rst`).

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run and commit that made it. Bench figures come from
`signoff run signoff/tully_tlp.toml --only lock,design,bench,mutants`.
Timing before routing uses placement or global route estimates. Figures
that rest on the SRAM macros' typical-only timing views are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Four 256-byte writes | at most 19 cycles | 18.46 cycles | bench workload, ac20738 | met |
| Posted write latency | at most 12 cycles | 11 cycles | bench latency, ac20738 | met |
| Completion latency | at most 12 cycles | 10 cycles (11 in rxphase) | bench latency and rxphase, ac20738 | met |
| Issue decision | one cycle | one cycle from registered state; no idle DW between granted TLPs | bench latency, d3bdf29 | met in simulation |
| Setup at SS, `func` | slack at least 0 | -96.0 ps, 1,201 endpoints (packer header), extracted; -96.3 ps on the global route estimate (R11) | V1, ad71240 | open |
| Hold at FF | slack at least 0 | `func` -28.7 ps at FF, 870 endpoints at scan inputs; `shift` -164.1 ps at FF, -169.8 ps at SS, from the RX Gray pointers into their synchronizers' first stages; extracted | V1, ad71240 | open |
| Cells | about 50,000; sign-off ceiling 150,000 | 1.6679e5 without buffers and ties (184,360 at synthesis) | signoff size in V1 on S10, 89d08d7 | 3.3 times the estimate; size check fails |
| Outline | 1.3:1 at 56% | core 234.58 x 304.56 um, die 238.90 x 313.20 um, 1.311, 56.08% at floorplan | design report on R12, ad71240 | met |
| SLVT share | at most 32% | 2.27% of 205,034 cells | design report on R12, ad71240 | met |
| TX lane window | data 70 ps behind to 90 ps ahead of `tx_ckN` | lag at most 20.5 ps, lead at most 51.9 ps at SS (1.1 and 46.9 ps at FF), extracted | clock report on R12, ad71240 | met |
| RX capture insertion and skew | 200 ps, 50 ps | 160.0 and 147.7 ps, skew 6.6 and 5.8 ps at SS (88.0 and 83.2 ps, skew 6.8 and 6.3 ps at FF), extracted | clock report on R12, ad71240 | met |
| `lclk` insertion and skew | 350 ps, 80 ps | 420.6 ps, skew 106.2 ps at SS; 309.0 ps, skew 81.6 ps at FF; extracted (352.1 ps at SS on the global route estimate of R11) | clock report on R12, ad71240 | open |
| Global route | no overflow | 0 on every layer, 2,248,456 um | R11, 4d8121e | met |
| Detailed route | no violation | 10,325 after two passes, stopped by setting (69,844 after the first) | R12, ad71240 | open |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 for the grid | R6 | set |
| Static IR drop | at most 2.5% per rail | 1.60% on VDD, 1.89% on VSS, static, estimate (SRAM power from their views) | V1, ad71240 | met on estimate |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 caught | signoff mutants, ac20738 | met |
| Coverage | 90% lines and branches | 99.87% of lines, 99.12% of branches | signoff coverage, 89d08d7 | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock | 16 chains of 1,378 to 3,038 flops; shift simulation passes on the final database; one RX chain ends on a flop that feeds a synchronizer | scan shift on R12, ad71240 | open (crossings) |
| Equivalence, structure, crossings | pass | equiv 6 of 6 and structure 7 of 7 pass; crossings 9 of 10 (a chain ends on an RX Gray pointer flop); rtl 3 of 6 | V1, ad71240 | open |
| Gate-level bench | pass from random starts | every run passes on the synthesized and the final netlist from three random starts and all ones | V1, ad71240 | met |
| Sign-off in `func` and `shift` | SIGNOFF PASS | run V1 stopped before its verdict: 21 checks judged, 8 of them failing; sdc, constrained, exceptions, clocks, routing, levels, goals and faults not judged | V1, ad71240 | open |

## What is closed and open

Closed:

- The interface and block specifications (`doc/interface.rst`,
  `doc/specification.rst`), the design review table (`doc/design_review.rst`)
  and the protocol models (`doc/models.rst`, `make model`).
- The full RTL, one module per file, with every SRAM, clock gate, clock mux,
  clock inverter and synchronizer behind a wrapper, and a registered reset
  copy beside each unit; frozen at 8a938fe, with one change since for
  finding R23.
- The self-checking testbench with its reference model, written from the
  specification: twelve runs, about 18 s together, all passing from zeros
  and from random starts, including one run for each counterexample of the
  protocol models, the lane resets with the lanes a cycle apart, the
  test-mode resets, and tests for every mutant that once survived.
- Constraints for both modes, and the flow from synthesis to GDS with a
  database after each stage; `make views` writes the hand-off views (SPEF,
  timing models at SS and FF, netlist, abstract, constraints, pin list).
- Scan: 16 chains stitched by location after global placement, each
  clock gate's flops kept together, traced by the floorplan check, and
  shifted through in `make scan-sim`.
- Clock structure at the lanes: the clock muxes at their pins, a branch
  for each lane's TX output flops with the forwarded clock and for each
  lane's RX capture register, each with a leaf buffer for every 24 flops;
  the TX windows and RX capture clocks meet their targets on estimates
  (runs T4 to H3).
- The `lclk` tree by script: leaf gates and leaf buffers of about 25
  registers under an SLVT trunk on M6 and M7, whose two lowest levels are
  balanced by size; 287.7 to 341.8 ps at SS and 193.9 to 240.8 ps at FF
  on the flow's estimate (run H3).
- Global routing with no overflow (runs R6, P7, R8, R9, R10 and R11).
- A first routed pass to GDS (run R12), and a sign-off run of it in both
  modes at SS, TT and FF (run V1, see `runs/17_first_routed_pass.rst`)
  that passed lock, design, bench, coverage, mutants, gate-level
  simulation on the final netlist, structure, equiv, placement, grid,
  macros, power, IR drop, parasitics and corners before it was stopped.
- The TX pin windows and the RX capture clocks on extracted parasitics at
  SS and FF (clock report on R12).
- The project's own checks, each seen to fail on a bad input: the
  floorplan check and the design report on planted faults (run F1), the
  scan shift simulation on a broken chain (run P5), the four-state reset
  check on `rsp_error` (fixed in dc381c5) and the clock report on the
  `lclk` tree. All of them run in `make signoff`.
- Finding R24 of the design review: the completion receiver's error
  queue pops one tag a cycle and holds 40 entries, so two full flits of
  dataless completions are taken without a drop. The review run of the
  bench sends such a burst of 40 and passes. The fix adds 147 flops,
  and the changed RTL has not yet been placed or timed.

Open (each sign-off miss has its row in `signoff/pending`):

- A complete sign-off run. Run V1 was stopped for time after 5,298 s,
  in the constraint audit of `shift` at SS, which went through the
  ports one at a time; sdc, constrained, exceptions, clocks, routing,
  levels, goals and faults were not judged and no verdict was printed.
  A whole run must start early in a session.

- Detailed route: stopped by setting after two passes with 10,325
  violations (run R12), so the layout has shorts (321 found by LVS,
  among them supply to signal) and spacing errors (drc). The two passes
  took 95 minutes at 10 threads and a peak of 47.8 GB; the full route has
  not been run.
- The `lclk` tree on extracted parasitics: 420.6 ps of insertion and
  106.2 ps of skew at SS, against 350 and 80 ps, where the global route
  estimate gave 352.1 ps. The latest sinks are in the completion
  receiver.
- Setup at SS: -96.0 ps with 1,201 endpoints at the packer's header
  (run V1). The repair stage on the routed database (`make eco`) is
  written but has not been run.
- Hold: -28.7 ps at FF in `func` at scan inputs; in `shift`, -169.8 ps
  from each RX lane's Gray pointer into its `lclk` synchronizer's first
  stage, a flop outside the chains that `scan_ck` clocks through both
  trees. Slew: 650 pins over 320 ps at SS. Neither has been repaired on
  the routed database.
- Crossings: the stitch ends RX chain 14 on `u_rx_lane1`'s Gray write
  pointer flop, which feeds its synchronizer and in `func` also drives
  `scan_out[14]`. The stitch keeps synchronizer first stages off the
  chain ends but not the flops that feed them.
- The rtl check: 4,739 of 41,872 registers differ from the RTL with 550
  RTL registers unmatched, while equiv against the synthesized netlist
  and the gate-level bench on both netlists pass. Not yet diagnosed.
- The cell count is 3.3 times the estimate of 50,000 and over the
  sign-off ceiling of 150,000, so the size check fails (see
  `runs/01_first_synthesis.rst`); nothing was padded or cut.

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
`make views` (hand-off views), `make reports` (TX pin windows, RX capture
clocks, `lclk` tree, SLVT share and outline, at SS and FF), `make picture`
(the placement picture by unit), `make model` (the Murphi models, outside
CI), and `make signoff`, which builds everything to GDS and runs the
sign-off command, the project's own checks and the views
(`SIGNOFF_FLAGS="--record"` writes the run's figures to
`runs/signoff.csv`). `ROUTE_END_ITER` sets the last pass of the detailed
route, counted from 0 (64 by default; run R12 used 1). Each stage
reruns when the content of its inputs changes, so a change of the RTL
rebuilds every stage after synthesis.

Figures in this file come from the runs named in the table; the run records
are in `runs/`.
