# Tully-TLP

Tully-TLP is a PCIe 6.0 flit-mode TLP request generator for one x8 link:
one flat block, `tully_tlp`, in ASAP7 at 1.0 GHz. It turns fabric loads and
stores into memory read and write TLPs, sends the completions of a completer
neighbor in the same stream, and returns read data from the link to the
fabric. It holds 2,048 outstanding reads, nine SRAM macros, and
source-synchronous TX and RX lanes (256 data and 8 control bits each, two of
each) to the link controller.

![Run P7 after global routing, coloured by unit](runs/p7_global_route.png)

The block is not signed off, and no full sign-off run of a routed design
has been made. The RTL is complete at full size and passes all twelve
bench runs, on RTL and on the synthesized netlist from random starts, and
the bench catches all 30 drawn mutants. The `lclk` tree is built by
script with an SLVT trunk on M6 and M7, sized on the placement estimate
in the tree stage and again on the global route; the lane and RX targets
pass at SS and FF on the estimates (runs H3 and R9). The pass of the
current RTL (commit 89d08d7) has reached the end of hold repair (run H4)
and its global route was running when these figures were written; no
design of it has been detail-routed yet. The last detailed route (run
R7, of an older RTL and tree) needed about two hours and 46.5 GB for its
first pass, so a route must run alone from the start of a session.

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
placement site wider (234.58 x 304.56 um, run P8). Commit 89d08d7 takes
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
| Setup at SS, `func` | slack at least 0 | -99.2 ps after the tree's repair, 114 endpoints, placement estimate (the pop condition, since cut off the tag lookup by 89d08d7) | H3, 657afb7 | open |
| Hold at FF | slack at least 0 | -28.1 ps at a scan input after 10,281 buffers in `func`; chain hops +10.0 ps after 1,955 in `shift`; placement estimate | H3, 657afb7 | open |
| Cells | about 50,000; sign-off ceiling 150,000 | 166,760 without buffers and ties (184,347 at synthesis) | signoff size on S8, 319a16e | 3.3 times the estimate; size check fails |
| Outline | 1.3:1 at 56% | core 234.5 x 304.6 um, die 1.311, 56.06% at floorplan | design report on P6, 8a938fe | met |
| SLVT share | at most 32% | 1.59% after hold repair | design report on R6, 66f2b0f | met so far |
| TX lane window | data 70 ps behind to 90 ps ahead of `tx_ckN` | lag at most 39.6 ps, lead at most 38.7 ps, SS and FF, estimate | H3, 657afb7 | met on estimates |
| RX capture insertion and skew | 200 ps, 50 ps | 173.7 and 153.8 ps, skew 9.0 and 8.9 ps at SS (95.4, 87.6 ps at FF), estimate | H3, 657afb7 | met on estimates |
| `lclk` insertion and skew | 350 ps, 80 ps | 352.1 ps, skew 57.0 ps at SS on the global route after the trunk sizing (341.8 ps, skew 54.1 ps on the placement estimate of H3; 240.8 ps, 46.9 ps at FF) | R10, e9876f9; H3, 657afb7 | insertion 2.1 ps over at SS; open until extracted |
| Global route | no overflow | 0 on every layer, 2,248,209 um | R9, 657afb7; R10, e9876f9 | met |
| Detailed route | no violation | 80,724 after the first pass; stopped in the second | R7, cbb598c | open |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 for the grid | R6 | set |
| Static IR drop | at most 2.5% per rail | not measured | none | open |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 caught | signoff mutants, ac20738 | met |
| Coverage | 90% lines and branches | 99.87% of lines, 99.12% of branches | signoff coverage, 89d08d7 | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock | 16 chains traced; shift simulation passes | P5 and G2 | met before routing |
| Equivalence, structure, crossings | pass | pass: 6 of 6, 7 of 7 and 10 of 10 items, on the global route netlist | R6, 994e0de | met before detailed route |
| Gate-level bench | pass from random starts | every run passes on the synthesized netlist from three random starts and all ones; the final netlist waits for a route | B3, 319a16e | open |
| Sign-off in `func` and `shift` | SIGNOFF PASS | not run on a routed design | none | open |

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
- Global routing with no overflow (runs R6, P7, R8, R9 and R10).
- The project's own checks, each seen to fail on a bad input: the
  floorplan check and the design report on planted faults (run F1), the
  scan shift simulation on a broken chain (run P5), the four-state reset
  check on `rsp_error` (fixed in dc381c5) and the clock report on the
  `lclk` tree.
- Finding R24 of the design review: the completion receiver's error
  queue pops one tag a cycle and holds 40 entries, so two full flits of
  dataless completions are taken without a drop. The review run of the
  bench sends such a burst of 40 and passes. The fix adds 147 flops,
  and the changed RTL has not yet been synthesized or timed.

Open:

- The `lclk` insertion at SS: 341.8 ps on the placement estimate (run
  H3), but 409.5 ps on the global route of run R9, where trunk buffers
  that the tree stage had sized down drove twice their estimated load.
  The global route stage now sizes the trunk again on its own
  parasitics: 295.1 to 352.1 ps at SS on run R10, still 2.1 ps over.
- Setup at SS: -99.2 ps and 114 endpoints after the tree's repair of the
  RTL before 89d08d7 (run H3). With that commit the placement ends at
  -89.7 ps, now at the packer's header (run P10), and a probe of its
  global route stage without the trunk sizing ended its repair at -45.5
  ps with 159 endpoints (run R10's record). The remaining misses go
  to the repair stage on the routed database (`make eco`, written but not
  yet run) and to further RTL work on the packer.
- Functional hold at FF: -33.0 ps after 10,656 buffers on the current RTL
  (run H4), at scan inputs, which the functional constraints still time
  with `scan_en` held at 0.
- Detailed routing, fill, GDS, the hand-off views from a routed design,
  the lane report from extracted parasitics, and sign-off in both modes.
  The detailed route needs about two hours for its first pass on a
  machine of 47 GB with swap (run R7), so it must run alone from the start
  of a session.
- The gate-level bench on the netlist of a routed design.
- The cell count is 3.3 times the estimate of 50,000 and over the
  sign-off ceiling of 150,000, so the size check fails (see
  `runs/01_first_synthesis.rst`); nothing was padded or cut.
- Static IR drop has not been measured.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top `tully_tlp` |
| `tb/` | testbench, reference model and SRAM models |
| `model/` | Murphi models of ordering and of the tag pipeline |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | Tcl flow library, one file a stage, and `flow.mk` |
| `scripts/` | floorplan check, scan shift and reset simulations, clock and design reports, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specifications, review, models |
| `runs/` | run table, run records and pictures |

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
sign-off command, the project's own checks and the views. Each stage
reruns when the content of its inputs changes, so a change of the RTL
rebuilds every stage after synthesis.

Figures in this file come from the runs named in the table; the run records
are in `runs/`.
