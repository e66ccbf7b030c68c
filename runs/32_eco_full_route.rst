..
   ----------------------------------------------------------------
   32_eco_full_route.rst: runs E10 to E12, D1, W3, W4, V15, V16, G15
   ----------------------------------------------------------------

=====================================================================
Runs E10 to E12, D1, W3, W4, V15, V16: ECO Route of Every Net
=====================================================================

Run E10 is the ECO stage on R23's routed database with every signal
net routed again from its guide, and the first ECO layout to reach the
final stage. E11 tries wider repair margins, and E12 closes setup and
slew on E10's route with threshold swaps. D1 finds where the grid loses
its static drop and tries a denser M8 mesh up to global route. W3 and
W4 are the hand-offs of E10's and E12's final layouts, V15 the complete
sign-off run of E10's and V16 a run of the timing checks on E12's.
G15, the continuous integration run on a clean clone of the grid change
(commit 90372e2), passed in 1,010 s.

ECO stage with every net routed again (E10)
===========================================

Changes
-------

Three changes were made against run E9 (commit cb49166):

* The route step (``flow/eco_route.tcl``) removes the wires of every
  signal net and routes the block again from the guides in the
  database: the route stage's for each net whose pins the repair kept,
  and the repair steps' own for the nets that they changed. A net of two
  or more pins without a guide stops the step. The retry on a pin without
  an access point is gone, since no routed net is left to block one.
* The setup step gives each load of the two tie nets a tie cell of its
  own. Synthesis had left one TIELO for 60 pins across the die (the
  packer's ``option_limits[1][16..18]`` D pins at 1.25 to 1.33 ns of
  slew, the SRAMs' unused write data) and one TIEHI for 26.
* ``repair_design`` runs with a slew margin of 10%, to cover the detours
  of the nets that it adds once they are routed. Without it the step
  found 164 nets over the limit, where V14 counted 556 pins.

The first session of the setup step stopped after the tie split,

.. code-block:: text

   [INFO RSZ-0042] Inserted 59 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 25 tie TIEHIx1_ASAP7_75t_L instances.
   [ERROR EST-0104] inconsistent parasitics state

so the step now reads the placement estimates and the SPEF again after
the split. The hold and leg steps of E9 were kept, since their part of
the script did not change.

Result
------

=============== ======== ====================== ==============================================
Step            Time     Slack                  Changes
=============== ======== ====================== ==============================================
``setup``       363 s    setup SS -37.4 to +3.4 84 tie cells; 816 slew buffers in 460 nets,
                                                73 resized (+0.3% area); then 16 buffers,
                                                46 resized (27 VT swaps), 19 pin swaps
route           3,735 s  setup SS -13.8 ps      214,900 nets routed again, 0 violations,
                         (TNS -47.2 ps)         peak 24.1 GB at 10 threads
=============== ======== ====================== ==============================================

The setup step left no pin over the slew or capacitance limit on its
estimates. The route converged in eight passes, as R23's did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75720.
   [INFO DRT-0199]   Number of violations = 12788.
   [INFO DRT-0199]   Number of violations = 9703.
   [INFO DRT-0199]   Number of violations = 307.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

The route has 1,936,689 um of wire and no antenna violation. Its pass
times were 15, 16, 12 and 5 minutes, then under one minute each. A
timing session of the flow on E10's final layout with the views' SPEF
gave the figures below; V15 judges them.

============================ ============= ============= =============
Figure                       R23 (V14)     E9, unrouted  E10, routed
============================ ============= ============= =============
Setup, ``func`` SS           -37.4 ps      +3.4 ps       -13.8 ps
Setup TNS, ``func`` SS       -1.03 ns      0             -0.047 ns
Hold, ``func`` FF            -12.7 ps      +0.6 ps       -6.9 ps
Pins over slew, SS           556           0             26
============================ ============= ============= =============

The hold misses at FF are ``pq_beat_data[2]/SI`` (-6.9 ps) and the
PDAT2 macro's ``wd_in[26]`` (-1.1 ps), both nets that the route
shortened. The worst slew is 359.9 ps at ``_207408_/A2``. FINAL_INPUT
is now ``6_eco``.

Margins of the repair (E11)
===========================

Trial E11 ran the four repair steps again on R23's routed database with
wider margins, sized to what E10's route took away: setup 20 ps (from
3), hold 10 ps (from 5) and slew 20% (from 10%), without a route.

============= =========================== ===========================
Step          E9 and E10 margins          E11 margins
============= =========================== ===========================
Hold, func FF +0.6 ps, 185 nets to route  +0.6 ps, 1,915 nets, +0.2%
                                          area
Hold, shift   +5.0 ps, 38 nets            +10.0 ps, 210 nets
Slew          816 buffers in 460 nets     1,493 buffers in 793 nets,
                                          +0.5% area
Setup, SS     +3.4 ps, 0 endpoints        -3.0 ps, 73 endpoints
============= =========================== ===========================

The slew buffers of the 20% margin lie on setup paths that the setup
repair could not then win back, so the setup and slew margins stay as
they were. The hold margin is now 10 ps (``flow/eco.tcl``), for the
next layout; E10's layout has the 5 ps margin.

Threshold swaps on E10's route (E12)
====================================

A new step, ``flow/eco_swap.tcl`` (``6_eco_swap``), takes E10's routed
database and closes what the route took away with swaps between LVT and
SLVT only, which keep every cell's outline and pins and so every wire:
``repair_timing -setup -sequence vt_swap`` at SS, then an SLVT driver
for each net over the slew limit at SS. Its first try loaded SS and FF
together and started from -144.0 ps at the TX ports, where the
forwarded clocks mix the corners' latencies; then the resizer stopped
on a fixed port buffer (ODB-0359). With SS alone:

.. code-block:: text

   before: setup SS -13.8 ps, total -47.2 ps
   [INFO RSZ-0051] Resized 35 instances: 0 up, 0 up match, 0 down, 35 VT
   drivers swapped to SLVT for slew: 9, pins still over: 0
   after the swaps: setup SS 0.4 ps, total 0.0 ps

The step took about 4 minutes and 4.7 GB. Hold at FF is the same before
and after it in both modes (-6.9 ps in ``func``, -7.7 ps in ``shift``,
flow timing with E10's SPEF): no swap can slow a path down without RVT
cells, which the flow does not use, so those misses wait for a route.
FINAL_INPUT is now ``6_eco_swap``.

Grid drop by layer (D1)
=======================

``make grid-share`` (``scripts/grid_share.tcl``) solves the static drop
of one supply net on a database, first as it is and then with each
group of layers at a negligible resistance in turn. Cell power (86.6
mW, V14's total without the SRAMs) is spread over the standard cells
by area, and each SRAM draws the specification's figure plus
``GRID_MACRO_EXTRA_MW``. The sign-off run adds the specification's
figure to each SRAM's Liberty power (V14 gave each macro 2.82 mW more
than that figure, 5.82 mW for an NPH macro), so D1 ran with 0 and with
2.82 mW. On R23's global route the second case gives 20.18 mV, or
2.88%, at NPH0, which V14 measured as 20.2 mV and 2.88% on VSS. The
figures are estimates.

================ ========================= =========================
Case (VSS)       16 um M8 pitch            8 um M8 pitch
================ ========================= =========================
As built         20.18 mV, 2.88%           10.13 mV, 1.45%
M1, M2 rails     18.82 mV                  9.94 mV
V1 to V4         19.14 mV                  9.39 mV
M5 straps        6.23 mV                   4.65 mV
V5 to V7, M6, M7 12.15 mV                  5.89 mV
M8, V8, M9       18.57 mV                  9.25 mV
SRAMs at the     10.60 mV, 1.51%           5.26 mV, 0.75%
figure alone
================ ========================= =========================

Each row but the first and last gives the drop with that group's
resistance taken out. The worst point is the NPH0 macro in every case
but one. Its current enters 0.12 um M5 straps (3.9 ohm per um) over the
macro and runs up to 8 um along them to the nearest M8 strap, through
stacks of at most six cuts a layer. The M5 straps hold 69% of the drop
and the stacks 40% (the shares overlap). The V1 to V4 cuts hold 5%, so
the V1 pitch of commit 3adff40 is not the cause; why run V1 read 1.60%
and 1.89% was not traced.

The M8 straps now stand every 8 um (``flow/pdn.tcl``, commit 90372e2),
which halves the current path on M5 and doubles the stacks. D1 ran the
flow from the floorplan to global route with that grid (4 threads):

==================== ================== ==================
Global route         R23 (16 um)        D1 (8 um)
==================== ================== ==================
M6 resource          1,802,856          1,789,876
M7 resource          1,815,902          1,814,135
Overflow             0                  0
Wire length          2,360,507 um       2,367,255 um
Setup after repair   +0.29 ps           +0.28 ps
==================== ================== ==================

The grid takes 0.7% of the M6 resource. D1's global route was not
routed in detail, so E10's layout, on which V15 ran, still has the 16
um grid.

Hand-off of E10's final layout (W3)
===================================

``make views`` ran at six jobs of two threads (layout 122 s, each model
145 to 191 s, 3.3 to 3.4 GB). The views under ``handoff/`` are E10's.
The lane report and the east pin order were written from the reports
of ``make lane-report`` and ``make pin-order``; every lane target holds
at both corners (figures in ps):

=========================== =========== ============ ============
Lane figure                 Target      SS           FF
=========================== =========== ============ ============
TX0, TX1 arrival spread     at most 100 55.0, 23.5   29.2, 20.8
TX0, TX1 setup slack        at least 0  15.0, 44.5   48.5, 60.0
TX0, TX1 hold slack         at least 0  37.5, 43.9   51.8, 57.5
RX0, RX1 greatest insertion at most 200 137.3, 135.6 79.6, 78.8
RX0, RX1 skew               at most 50  7.4, 6.4     8.1, 7.0
RX0, RX1 setup slack        at least 0  236.8, 257.2 259.6, 269.6
RX0, RX1 hold slack         at least 0  232.7, 214.0 249.1, 239.7
=========================== =========== ============ ============

The clock report passes at SS (``lclk`` 264.0 to 318.6 ps, skew 54.6
ps) and at FF (180.9 to 232.6 ps, skew 51.7 ps). The scan clock report
passes: the RX domains see ``scan_ck`` 17.2 and 17.8 ps late at SS and
21.9 and 24.4 ps early at FF (30 ps allowed), and ``scan_en`` has at
most 92.6 ps of slew. The design report passes: 214,210 cells, 1.87%
SLVT, no SE pin off ``scan_en``, 56.66% utilization.

Hand-off of the final layout (W4)
=================================

After V15, ``make final gds`` filled E12's database (73 s and 24 s), and
``make views``, the lane report, the east pin order, the reports, the
scan shift simulation and the four-state reset check ran on it again at
commit 41e1379. The views under ``handoff/`` are now E12's. The lane
figures equal W3's but TX1's spread (23.4 ps at SS, 20.7 ps at FF),
since no lane cell was swapped. ``lclk`` reaches its registers in 263.5
to 318.6 ps at SS and 180.9 to 232.6 ps at FF, the SLVT share is 1.89%
(4,058 of 214,210 cells), the scan shift simulation passes through the
16 chains and the four-state reset check finds none of its 11 control
outputs unknown.

Complete sign-off run of E10's final layout (V15)
=================================================

Run V15 is ``signoff run signoff/tully_tlp.toml --record -j 12`` at
commit cb49166 on E10's final layout, from 12:08 to 14:52 (9,844 s),
with the hand-off views of W3 in ``handoff/``. Beside it ran the W3
reports, trials E11 and E12, grid trial D1's solves and G15, at most
about 12 threads in all:

.. code-block:: text

   PASS  lock, rebuilt (10 of 10), size, structure, bench, design,
         coverage, equiv (6 of 6), mutants, lvs (7 of 7), gatesim
         (24 of 24), drc (3 of 3; 75,662 markers in 16 stock rules),
         power, crossings (10 of 10), grid (7 of 7), placement,
         parasitics, corners (11 of 11), exceptions, constrained
         (19 of 19), sdc (25 of 25), macros (15 of 15), routing (6 of 6),
         goals (6 of 6)
   OPEN  rtl          5 of 6, 601 of 42,930 registers (tool item)
   OPEN  ir           0 of 2, drop/VSS 2.8811 %, drop/VDD 2.8524 %
   OPEN  electrical   11 of 13, 26 pins over the slew limit at SS in
                      both modes, worst _207408_/A2 0.3599 ns
   OPEN  slack        45 of 48: setup func SS -13.8 ps at 12 endpoints,
                      hold func FF -6.9 ps at 2, hold shift FF -7.7 ps
                      at 6
   ERROR clocks       [[timing.offset]] u_rx_lane0.write_enable matches
                      no register
   SIGNOFF FAIL tully_tlp (not signed off): 24 passed; failed: clocks;
   open: rtl, ir, slack, electrical

* Routing passes on the ECO layout: no rule marker, open or short among
  217,009 signal nets, and nothing above M7.
* The clocks check did not run: synthesis names the register
  ``u_rx_lane0.write_enable$_SDFF_PN0_``, and the entry named it
  without the suffix. The entry now ends in ``*``; run V16 judges it.
* Setup at SS improved from -37.4 ps at 150 endpoints (V14) to -13.8 ps
  at 12, worst from ``u_posted_queue.beat_fill_seq[0]`` to the packer's
  ``window_low[1][229]``. Hold at FF is -6.9 ps in ``func``
  (``pq_beat_data[299]`` to ``pq_beat_data[2]/SI``, a scan hop with no
  cell between) and -7.7 ps in ``shift`` (the RX lanes' pointer
  synchronizers, ``async_in`` to ``first_stage``). Slew fell from 556
  pins to 26, none at TT or FF, and no shift SS hold miss is left.
* The IR drop is unchanged (same grid), and rtl reports the same 601
  registers.
* ``--record`` wrote 17 figures to ``runs/signoff.csv``: 162.28 mW at TT
  (macros 75.40, clock networks 22.07, registers 41.57, logic 23.24),
  1,936,700 um of wire, 169,690 cells in the size count.

Slack, electrical and clocks on the final layout (V16)
======================================================

Run V16 is ``signoff run signoff/tully_tlp.toml --only
slack,electrical,clocks --out build/signoff/v16 -j 8`` on E12's final
layout, from 15:02, with the configuration of commit 41e1379 (the RX
offset entry as a pattern):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1897 s
           fail pending/*: nothing fails under the pending row
           tully_tlp:electrical: remove the row
   OPEN  slack        46 of 48 items passed, 1901 s
           fail hold/func/FF: -0.006874 ns, pq_beat_data[299]/QN to
           pq_beat_data[2]/SI; 2 of 87646 endpoints miss
           fail hold/shift/FF: -0.007665 ns, u_rx_lane1.g_pointer_sync[2]
           .u_sync.async_in/QN to first_stage/D; 6 of 87658 endpoints miss

Setup at SS passes at +0.5 ps in ``func``, every slew, capacitance and
fanout item passes at SS, TT and FF in both modes, and the electrical
row is removed. Hold at FF is as in V15. The clocks check had not
reported when this record was written, while the constraint audit that
started at 15:33 was still going (about an hour a mode in V15), so V16
was stopped before clocks reported and wrote no ``report.json``; the RX
offset entry is still not judged by a run.

Not run
=======

No layout with the 8 um M8 grid was routed in detail; D1 stopped at
global route. No complete sign-off run has judged the final layout
after the swap step; V15 judged it before the swaps and V16 only its
slack and electrical checks. The hold misses at FF were not repaired.
The release run was not made.
