# Tully-TLP

Tully-TLP is a PCIe 6.0 flit-mode TLP request generator for one x8 link:
one flat block, `tully_tlp`, in ASAP7 at 1.0 GHz. It turns fabric loads and
stores into memory read and write TLPs, sends the completions of a completer
neighbor in the same stream, and returns read data from the link to the
fabric. It holds 2,048 outstanding reads, nine SRAM macros, and
source-synchronous TX and RX lanes (256 data and 8 control bits each, two of
each) to the link controller.

![Placement of run P5, coloured by unit](runs/p5_placement.png)

The block is not signed off. The RTL is complete at full size and passes
all twelve bench runs, and the bench catches all 30 drawn mutants. The
flow runs from synthesis through placement with 16 scan chains, clock
trees and hold repair; placement meets the trial target of 50 ps at SS
(run P5: -46.8 ps), and the TX lane windows hold on estimates, but the
`lclk` tree misses its insertion and skew targets by a wide margin (run
T2), hold at the chains' SI pins is open (run H1), and no routing, GDS or
full sign-off run exists yet.

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run and commit that made it. Bench figures come from
`signoff run signoff/tully_tlp.toml --only lock,design,bench,mutants`.
Timing before routing uses placement wire estimates. Figures that rest on
the SRAM macros' typical-only timing views are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Four 256-byte writes | at most 19 cycles | 18.46 cycles | bench workload, d3bdf29 | met |
| Posted write latency | at most 12 cycles | 11 cycles | bench latency, d3bdf29 | met |
| Completion latency | at most 12 cycles | 10 cycles (11 in rxphase) | bench latency and rxphase, d3bdf29 | met |
| Issue decision | one cycle | one cycle from registered state; no idle DW between granted TLPs | bench latency, d3bdf29 | met in simulation |
| Setup at SS, `func` | slack at least 0 | -37.1 ps after the tree and its repair, 4 endpoints, estimate (-46.8 ps placed) | H1 on P5, eb79e26 | open |
| Hold at SS and FF | slack at least 0 | -106.5 ps at FF after 25,184 hold buffers, all at SI pins of chains that crossed gated branches | H1 on P5, eb79e26 | open; stitch changed in 0121323 |
| Cells | about 50,000; sign-off ceiling 150,000 | 166,750 without buffers and ties (184,392 at synthesis) | signoff size on P5's netlist, e625222 | 3.3 times the estimate; size check fails |
| Outline | 1.3:1 at 56% | core 234.5 x 304.6 um, 1.299, 56.1% at floorplan | P5, e625222 | met at floorplan |
| SLVT share | at most 32% | 1.3% after placement | P5, e625222 | met so far |
| TX lane window | data 70 ps behind to 90 ps ahead of `tx_ckN` | lag at most 44.5 ps, lead at most 48.4 ps, at SS and FF, estimate | T2 (tree on P5), eb79e26 | met on estimates |
| RX capture insertion and skew | 200 ps, 50 ps | 208.7 and 196.5 ps, skew 6.3 and 7.8 ps at SS (115.9, 111.6 ps at FF), estimate | T2, eb79e26 | lane 0 misses by 8.7 ps at SS |
| `lclk` insertion and skew | 350 ps, 80 ps | 596.2 ps, skew 186.9 ps at SS (376.0 ps, 135.4 ps at FF), estimate | T2, eb79e26 | open |
| Signal layers | M1 to M7 | M2 to M7 set for signals, M8 and M9 for the grid | flow settings | set, not yet routed |
| Static IR drop | at most 2.5% per rail | not measured | none | open |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 killed | signoff mutants, b7145b7 | met |
| Coverage | 90% lines and branches | 99.87% of lines, 99.01% of branches | signoff coverage, decb395 | met; in CI |
| Scan | 16 chains, 12 on `lclk`, 2 on each RX clock | 16 chains traced; shift simulation passes | P5 and G2 | met before routing |
| Sign-off in `func` and `shift` | SIGNOFF PASS | not run | none | open |

## What is closed and open

Closed:

- The interface and block specifications (`doc/interface.rst`,
  `doc/specification.rst`), the design review table (`doc/design_review.rst`)
  and the protocol models (`doc/models.rst`, `make model`).
- The full RTL, one module per file, with every SRAM, clock gate, clock mux,
  clock inverter and synchronizer behind a wrapper, and a registered reset
  copy beside each unit.
- The self-checking testbench with its reference model, written from the
  specification: twelve runs, about 15 s together, all passing, including
  one run for each counterexample of the protocol models and tests for
  every mutant that once survived.
- Constraints for both modes, and the flow through placement with a
  database after each stage, within the trial target of 50 ps at SS.
- Scan: 16 chains stitched by location after global placement, each
  clock gate's flops kept together, traced by the floorplan check, and
  shifted through in `make scan-sim`.
- Clock structure at the lanes: the clock muxes at their pins, and a
  branch of its own for each lane's TX output flops with the forwarded
  clock, and for each lane's RX capture register (run T2).
- The four-state reset check (`make xcheck`), which found `rsp_error`
  unknown after reset; fixed in dc381c5.

Open:

- The `lclk` clock tree: the 59 fine-grained clock gates of the RTL make
  the tree builder balance branches of 19 to 4,096 sinks, and `lclk`
  reaches its registers between 409 ps and 596 ps at SS (run T2). The plan
  asks for a few coarse gates near the root; that RTL change is next.
- RX lane 0's capture clock is 8.7 ps over 200 ps at SS on the placement
  estimate (run T2).
- Hold at FF: chains stitched by location alone crossed gated branches
  that the tree reaches up to 190 ps apart, and functional hold repair
  left -106.5 ps after 25,184 buffers (run H1). The stitch now keeps each
  clock gate's flops together; it has not been through the tree yet. The
  shift-mode hold session also found the RX lane domains' 4,976 SI pins
  untimed, because the elastic buffer's gates took `test_mode` as their
  test enable; they take `scan_en` since 8a938fe, not yet placed.
- Routing, fill, GDS, the lane report from extracted parasitics, and
  sign-off in both modes. The stages and targets exist (`make route`,
  `make gds`, `make reports`, `make signoff`) but have not been run to the
  end.
- The cell count is 3.3 times the estimate of 50,000 and over the
  sign-off ceiling of 150,000, so the size check fails (see
  `runs/01_first_synthesis.rst`); nothing was padded or cut.
- RTL freeze is not declared: the clock gates are still to change.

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
