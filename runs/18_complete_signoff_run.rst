..
   ----------------------------------------------------------------
   18_complete_signoff_run.rst: sign-off run V2
   ----------------------------------------------------------------

=====================================================
Run V2: A Complete Sign-off Run of the Routed Layout
=====================================================

Run V1 was stopped in its constraint audit, so the same layout (run R12:
the RTL of commit 89d08d7 routed with the flow of commit ad71240, two
detailed route passes) went through ``make signoff ROUTE_END_ITER=1
ROUTE_THREADS=10 SIGNOFF_FLAGS="--record -j 10"`` again at commit
e542741, which sets ``patience = 8`` in the configuration: each tool's
time-out is eight times its default. The stamps of every stage matched,
so make went straight to the sign-off command.

Where the time goes
===================

The constraint audit of each mode traces every port alone, twice (with
the path exceptions held back and then applied): 2,962 ports at about
one second a trace on 184,000 cells. It ran once for each mode, one
mode after the other, single threaded:

=============== ================= ======== ========================================
Session         Start, end        Time     What it judges
=============== ================= ======== ========================================
audit, func SS  21:08, 22:14      66 min   sdc, constrained, exceptions, clocks
audit, shift SS 22:17, 23:20      63 min   the same in ``shift``
routing tiles   20:43, 23:46      183 min  rule checks by strips of 13, 17, 21 um
=============== ================= ======== ========================================

The routing check ran its strips one after another; two strips of 17 um
took 70 and 64 minutes, and most took one or two. The run took 12,946 s
in all, from 20:10.

The other checks finished within the first hour at ``-j 10``: gate-level
simulation (24 runs, 1,561 s), the grid (1,945 s), placement (1,960 s),
rtl (2,155 s), crossings (2,356 s), drc (2,786 s), power, parasitics,
electrical, slack and corners (about 3,260 s) and lvs (3,371 s).

Verdict
=======

.. code-block:: text

   PASS  lock, structure, bench, design, coverage, equiv, mutants, gatesim,
         grid, placement, power, parasitics, corners, exceptions (3 of 3),
         constrained (19 of 19), sdc (25 of 25), ir, macros, goals
   OPEN  size, rtl, crossings, drc, electrical, slack, lvs
   FAIL  clocks       10 of 16 items passed, 11379 s
   FAIL  routing      4 of 33 items passed, 12946 s
   N/A   rebuilt, frozen, antenna, levels, faults, record
   SIGNOFF FAIL tully_tlp (not signed off): 19 passed; failed: routing,
     clocks; open: size, rtl, crossings, drc, lvs, slack, electrical

``--record`` wrote 16 figures to ``runs/signoff.csv``, among them
setup slack -0.096 ns, hold slack -0.170 ns, 159.37 mW and
1,823,300 um of wire.

The layout is the same as run V1's, and every figure that V1 printed
came out the same. Checks that V1 had not reached:

* sdc (25 items), constrained (19) and exceptions (3) pass in both
  modes.
* clocks fails on port skew alone: each RX lane's 264 capture registers
  arrive 108.6 and 111.4 ps at SS (68.9 and 69.7 ps at FF) before the
  mean arrival of their clock, against 50 ps. They hang on a short
  branch of their own beside the pins, as the specification's RX
  clocking asks, and the elastic buffer storage of the same clock on a
  later branch sets the mean. The RX inputs are constrained at the pin.
  The configuration now lists these registers under ``[[timing.offset]]``
  (registers clocked apart for pin timing), which no run has judged yet.
* routing fails on 9,386 rule violations, 618 of them shorts, with no
  open net and nothing above M7 (signals) or M9 (supply): the two
  detailed route passes left them.
* ir passes (static, estimate), and macros and goals pass.

Both failures, and every open item, have their rows in
``signoff/pending`` now.

The project's own checks
========================

``make signoff`` then ran the project's checks on the same database, a
miss of one stopping none of the others, and exited with an error for
the sign-off verdict:

* the clock report at SS: 2 of 10 targets missed (``lclk`` insertion
  420.6 ps and skew 106.2 ps; the TX windows and RX capture clocks pass);
  at FF: 1 of 10 (``lclk`` skew 81.6 ps);
* the design report: SLVT 2.27%, height over width 1.311, utilization
  56.08%, pass;
* the scan shift simulation: 16 chains of 1,378 to 3,038 flops, pass;
* the four-state reset check on the final netlist: 11 outputs, none
  unknown, pass;
* the hand-off views at SS (317 s) and FF (175 s).

What the misses come from
=========================

* Slack: setup at SS in ``func`` is -96.0 ps at the packer's header,
  1,201 endpoints; no repair ran on the routed database. Hold in
  ``shift`` at FF misses at 2,449 endpoints, which a session of the
  project's own (``shift`` constraints, the FF parasitics of this run)
  sorted by end pin: 2,271 D pins, 114 scan inputs, four reset pins,
  macro write-data inputs and four ``scan_out`` ports. The worst groups:

  .. code-block:: text

     -164.1   4 u_rx_lane1.g_pointer_sync[].u_sync.async_in -> ...first_stage /D
     -115.3 256 u_rx_lane1.g_entry[].word_q[] -> lane1_beat[] /D
      -89.9 256 u_rx_lane0.g_entry[].word_q[] -> lane0_beat[] /D
      -37.5 512 cpl_data[] -> u_cpl_slots.data[] /D
      -28.2 486 req_data[] -> u_fabric_intake.skid_data[] /D

  In ``shift`` scan_ck reaches the RX lanes' registers through their own
  short trees about 250 ps before it reaches the ``lclk`` registers, so
  every path from an RX register into the ``lclk`` domain misses hold
  there, and the functional inputs, timed from the tester with no
  minimum delay, miss by up to 38 ps. The hold stage had cut hold at
  every D pin in ``shift`` and repaired only the chain hops; it now
  repairs the D pins too (commit db3919e, see run H6).
* Electrical: 650 pins over the slew limit at SS (the worst
  ``u_cpl_receiver.write_rank_q[3][2]/D`` at 799 ps, and the ``scan_en``
  tree at 633 ps), one pin 0.2 fF over its capacitance limit, and seven
  ``scan_in`` ports that meet a scan flop with no buffer. The ECO stage
  now runs ``repair_design`` on the extracted wires first (commit
  41ca91a, not yet run), and the stitch gives every ``scan_in`` port a
  buffer (commit 75d3f7e).
* Crossings: RX chain 14 ends on ``u_rx_lane1``'s Gray pointer flop,
  which then drives ``scan_out[14]``; fixed in the stitch (commit
  a49c4cc, run V3).
* rtl: 4,739 of 41,872 registers differ, with 550 registers of the RTL
  and 322 of the netlist without a partner, most of them in register
  arrays that synthesis had widened; see run S11 for the change and
  what is left.
* drc and lvs: the detailed route was stopped after two passes with
  10,325 violations, so the layout has shorts (321) and spacing errors.
* The ``lclk`` tree: the clock report on this layout gives 420.6 ps of
  insertion and 106.2 ps of skew at SS. A probe with this run's SS
  parasitics put the latest sinks (the completion receiver's
  ``delay_data_q``, ``cont_rotated_q`` and ``hold_q``, 420.6 ps) under
  the trunk branches ``lclk_trunk_0_0_2`` and ``lclk_trunk_0_0_3``,
  whose outputs come 40 to 60 ps after the mean of their level (374.8
  ps against 312.7 ps); see run R13 for where those buffers stand.
