# Tully-TLP

Tully-TLP is a PCIe 6.0 flit-mode TLP request generator for one x8 link:
one flat block, `tully_tlp`, in ASAP7 at 1.0 GHz. It turns fabric loads and
stores into memory read and write TLPs, sends the completions of a completer
neighbor in the same stream, and returns read data from the link to the
fabric. It holds 2,048 outstanding reads, nine SRAM macros, and
source-synchronous TX and RX lanes (256 data and 8 control bits each, two of
each) to the link controller.

![Placement of run P2, coloured by unit](runs/p2_placement.png)

The block is not signed off. The RTL is complete at full size and passes
all twelve bench runs. After the units were pipelined, placement misses the
1.0 GHz clock by 72.5 ps at SS (run P2), against a trial target of 50 ps,
and no clock tree, routing or GDS exists yet.

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run and commit that made it. Bench figures come from
`signoff run signoff/tully_tlp.toml --only lock,design,bench,mutants`.
Figures that rest on the SRAM macros' typical-only timing views are
estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Four 256-byte writes | at most 19 cycles | 18.46 cycles | bench workload, ea65d3a | met |
| Posted write latency | at most 12 cycles | 11 cycles | bench latency, ea65d3a | met |
| Completion latency | at most 12 cycles | 10 cycles (11 in rxphase) | bench latency and rxphase, ea65d3a | met |
| Issue decision | one cycle | one cycle from registered state; no idle DW between granted TLPs | bench latency, ea65d3a | met in simulation |
| Setup at SS, `func` | slack at least 0 | -72.5 ps after placement (ideal clocks), TNS -29.9 ns | P2, ea65d3a | open |
| Hold at SS and FF | slack at least 0 | -18.0 ps at FF after placement, before hold repair | P2, ea65d3a | open |
| Cells | about 50,000 | 186,036 at synthesis | S3, ea65d3a | 3.7 times the estimate |
| Outline | 1.3:1 at 56% | core 235.1 x 306.7 um, 55.8% at floorplan | G1, ea65d3a | met at floorplan |
| SLVT share | at most 32% | 0.4% after placement | P2, ea65d3a | met so far |
| TX lane skew | within 100 ps | not measured | none | open: needs the clock tree |
| RX capture insertion and skew | 200 ps, 50 ps | not measured | none | open: needs the clock tree |
| `lclk` insertion and skew | 350 ps, 80 ps | not measured | none | open: needs the clock tree |
| Signal layers | M1 to M7 | M2 to M7 set for signals | flow settings | set, not yet routed |
| Static IR drop | at most 2.5% per rail | not measured | none | open |
| Mutants | 85% of 30, 70% of 20 | passed, 4 survivors | signoff mutants, 7a330fc | met; survivors still need tests |
| Coverage | 90% lines and branches | passed | signoff coverage, 1f9199c | met |
| Sign-off in `func` and `shift` | SIGNOFF PASS | not run | none | open |

## What is closed and open

Closed:

- The interface and block specifications (`doc/interface.rst`,
  `doc/specification.rst`), the design review table (`doc/design_review.rst`)
  and the protocol models (`doc/models.rst`, `make model`).
- The full RTL, one module per file, with every SRAM, clock gate, clock mux,
  clock inverter and synchronizer behind a wrapper.
- The self-checking testbench with its reference model, written from the
  specification: twelve runs, 9.9 s together, all passing, including one run
  for each counterexample of the protocol models.
- Constraints for both modes, and the flow through placement with a
  database after each stage. The early sign-off run passes its sdc,
  constrained, exceptions and tap checks on the placed database of run P1.

Open:

- Mutants: the check passes, but four survivors still need a better test:
  the packer's low-half source beat (`tlp_packer.sv`, `plan_low_read`), the
  arbiter's back-to-back completion credit test (`cpl_header_left >= 2`),
  the completion receiver's error-queue room (`room_left`) and the tag
  allocator's sweep bypass of the write buffer (`buffer_sweep_match`).
- Timing: run P2 misses by 72.5 ps at SS (run P1 before pipelining: 186.4
  ps). The worst path is the synchronized `lrst_n` fanning out across the
  die, then the RX capture into the elastic buffers. `window_map` has not
  been restructured.
- The cell count is 3.7 times the estimate of 50,000, so the sign-off size
  check will fail until it falls (see `runs/01_first_synthesis.rst`).
- Scan stitching, clock trees, routing, GDS, the lane report, and sign-off in
  both modes.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top `tully_tlp` |
| `tb/` | testbench, reference model and SRAM models |
| `model/` | Murphi models of ordering and of the tag pipeline |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | Tcl flow library, one file a stage, and `flow.mk` |
| `scripts/` | floorplan check and layout picture |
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

It runs the bench and the mutants through `signoff run
signoff/tully_tlp.toml --only lock,design,bench,mutants`, the flow through global placement with its checks for
unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, the floorplan check, and `signoff run --early` on the
placed database.

Other targets: `make synth`, `make floorplan`, `make place` (with timing
repair), `make picture` (the placement picture by unit), `make model` (the
Murphi models, outside CI), and `make signoff`.

Figures in this file come from the runs named in the table; the run records
are in `runs/`.
