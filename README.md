# Tully-TLP

Tully-TLP is a PCIe 6.0 flit-mode TLP request generator for one x8 link:
one flat block, `tully_tlp`, in ASAP7 at 1.0 GHz. It turns fabric loads and
stores into memory read and write TLPs, sends the completions of a completer
neighbor in the same stream, and returns read data from the link to the
fabric. It holds 2,048 outstanding reads, nine SRAM macros, and
source-synchronous TX and RX lanes (256 data and 8 control bits each, two of
each) to the link controller.

![Placement of run P5, coloured by unit](runs/p5_placement.png)

The block is not signed off. The RTL is complete at full size, frozen at
commit 8a938fe, and passes all twelve bench runs; the bench catches all 30
drawn mutants. Run P6 carried it from synthesis through placement, scan,
clock trees, setup and hold repair and global routing with no overflow
(setup -39.4 ps at SS on the routed estimate). Its detailed route was
stopped by the kernel for memory at 14 threads and is being run again at
10 (run R6); no GDS and no full sign-off run exist yet. The sign-off logic
checks on the global route netlist pass equivalence, structure and
crossings; the gate-level bench fails one run from a random start.

## RTL freeze

The RTL is frozen at commit 8a938fe. At 56% utilization and a height 1.3
times the width, its synthesized netlist (run S6: 27,507 um2 of cells after
scan replacement, and 12,536 um2 of SRAM macros) gives a core of
234.52 x 304.56 um and a die of 238.84 x 313.20 um (run P6). Later RTL
changes need a reason from a report, a review finding or a failing test.

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run and commit that made it. Bench figures come from
`signoff run signoff/tully_tlp.toml --only lock,design,bench,mutants`.
Timing before routing uses placement or global route estimates. Figures
that rest on the SRAM macros' typical-only timing views are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Four 256-byte writes | at most 19 cycles | 18.46 cycles | bench workload, d3bdf29 | met |
| Posted write latency | at most 12 cycles | 11 cycles | bench latency, d3bdf29 | met |
| Completion latency | at most 12 cycles | 10 cycles (11 in rxphase) | bench latency and rxphase, d3bdf29 | met |
| Issue decision | one cycle | one cycle from registered state; no idle DW between granted TLPs | bench latency, d3bdf29 | met in simulation |
| Setup at SS, `func` | slack at least 0 | -39.4 ps on the global route estimate, 80 endpoints, estimate | R6, 8f4c91b | open |
| Hold at FF | slack at least 0 | -78.8 ps at the NPH1 SRAM write data after 15,175 buffers in `func`; chain hops +10.0 ps after 5,077 in `shift`; placement estimate | R6, 8f4c91b | open |
| Cells | about 50,000; sign-off ceiling 150,000 | 166,570 without buffers and ties (184,122 at synthesis) | signoff size on S6, 8a938fe | 3.3 times the estimate; size check fails |
| Outline | 1.3:1 at 56% | core 234.5 x 304.6 um, die 1.311, 56.06% at floorplan | design report on P6, 8a938fe | met |
| SLVT share | at most 32% | 1.59% after hold repair | design report on R6, 66f2b0f | met so far |
| TX lane window | data 70 ps behind to 90 ps ahead of `tx_ckN` | lag at most 39.2 ps, lead at most 40.5 ps, SS and FF, estimate | T4, 66f2b0f | met on estimates |
| RX capture insertion and skew | 200 ps, 50 ps | 171.1 and 157.7 ps, skew 10.8 and 9.6 ps at SS (94.9, 89.7 ps at FF), estimate | T4, 66f2b0f | met on estimates |
| `lclk` insertion and skew | 350 ps, 80 ps | 485.2 ps, skew 128.6 ps at SS (344.0 ps, 112.1 ps at FF), estimate | T4, 66f2b0f | open |
| Global route | no overflow | 0 on every layer | R6, 8f4c91b | met |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 for the grid | R6 | set |
| Static IR drop | at most 2.5% per rail | not measured | none | open |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 killed | signoff mutants, b7145b7 | met |
| Coverage | 90% lines and branches | 99.87% of lines, 99.01% of branches | signoff coverage, decb395 | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock | 16 chains traced; shift simulation passes | P5 and G2 | met before routing |
| Equivalence, structure, crossings | pass | pass: 6 of 6, 7 of 7 and 10 of 10 items, on the global route netlist | R6, 994e0de | met before detailed route |
| Gate-level bench | pass from random starts | 11 of 13 items: the review run fails from random start seed3 (synthesized netlist); the layout netlist was not read (fixed since) | R6, 4050f9e | open |
| Sign-off in `func` and `shift` | SIGNOFF PASS | not run on a routed design | none | open |

## What is closed and open

Closed:

- The interface and block specifications (`doc/interface.rst`,
  `doc/specification.rst`), the design review table (`doc/design_review.rst`)
  and the protocol models (`doc/models.rst`, `make model`).
- The full RTL, one module per file, with every SRAM, clock gate, clock mux,
  clock inverter and synchronizer behind a wrapper, and a registered reset
  copy beside each unit; frozen at 8a938fe.
- The self-checking testbench with its reference model, written from the
  specification: twelve runs, about 15 s together, all passing, including
  one run for each counterexample of the protocol models and tests for
  every mutant that once survived.
- Constraints for both modes, and the flow from synthesis to GDS with a
  database after each stage.
- Scan: 16 chains stitched by location after global placement, each
  clock gate's flops kept together, traced by the floorplan check, and
  shifted through in `make scan-sim`.
- Clock structure at the lanes: the clock muxes at their pins, a branch
  for each lane's TX output flops with the forwarded clock and for each
  lane's RX capture register, each with a leaf buffer for every 24 flops;
  the TX windows and RX capture clocks meet their targets on estimates
  (run T4).
- Global routing with no overflow (run R6).
- The four-state reset check (`make xcheck`), which found `rsp_error`
  unknown after reset; fixed in dc381c5.

Open:

- The `lclk` clock tree: 485 ps of insertion and 129 ps of skew at SS on
  estimates (run T4). The 59 clock gates of the RTL are cloned at the
  leaves, but the tree builder gives the gates a shallower tree than the
  free registers and builds seven levels below the root buffer. A tree of
  our own with a buffered trunk is the next step.
- Setup at SS (-39.4 ps, 80 endpoints, on the global route estimate) and
  functional hold at FF at the SRAM write data pins (-78.8 ps), both to be
  closed by an ECO stage on the routed database.
- Detailed routing, fill, GDS, the lane report from extracted parasitics,
  and sign-off in both modes: the first detailed route reached 49 GB at 14
  threads and was stopped by the kernel; it runs again at 10 threads (run
  R6). The stages and targets exist (`make route`, `make gds`,
  `make reports`, `make signoff`).
- The gate-level bench's review run fails from random register starts
  (RTL: seeds 3, 6 and 11 of twelve; R6's RX lane reset in mid-flit). The
  traces first part at the bench's link model, so the cause may be in the
  bench or in a register without a reset that it reads. Not yet found.
- The cell count is 3.3 times the estimate of 50,000 and over the
  sign-off ceiling of 150,000, so the size check fails (see
  `runs/01_first_synthesis.rst`); nothing was padded or cut.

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
both modes), `make grt`, `make route`, `make final`, `make gds`,
`make reports` (TX pin windows, RX capture clocks, `lclk` tree, SLVT share
and outline, at SS and FF), `make picture` (the placement picture by
unit), `make model` (the Murphi models, outside CI), and `make signoff`,
which builds everything to GDS and runs the sign-off command and the
project's own checks. Each stage reruns when the content of its inputs
changes.

Figures in this file come from the runs named in the table; the run records
are in `runs/`.
