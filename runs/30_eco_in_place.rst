..
   ----------------------------------------------------------------
   30_eco_in_place.rst: runs R23, E4 to E6, V12
   ----------------------------------------------------------------

=================================================
Runs R23 and E4 to E6: The ECO Stage Routes Alone
=================================================

Run R23 is the flow of this commit from the tree stage on, on R22's
placement: the tree of commit 59f98c6 (RX storage trees before the
``scan_en`` tree), the detailed route, the new ECO stage and the final
stage. Runs E4 to E6 are trials of the ECO stage on R22's routed
database, and V12 is a sign-off run of some checks on R22's final
layout.

ECO route
=========

Cause
-----

The former ECO stage's detailed route took every net again over the
routed wires (run E1: 1,106,154 vertical and 829,285 horizontal wires in
track assignment, 3.3 million violations at 30% of the first pass). Its
log shows why:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     2388726

The route stage reads the global route's guides into the database, and
they stay on every net after the detailed route. The router routes
every net that has a guide, whether or not it has wires.

Fix
---

Run E4 took R22's routed database, put a buffer in front of 20 elastic
buffer registers, removed the wires of the 40 nets that changed, and
cleared the guides of every other net before the detailed route:

.. code-block:: text

   guides cleared on 215720 nets; nets with guides now 40
   [INFO DRT-0157] Number of guides:     467
   [INFO DRT-0184] Done with 171 vertical wires in 9 frboxes and 168 horizontal wires in 11 frboxes.
       Completing 10% with 0 violations.

The router kept the routed nets' wires as they were. E4 was stopped at
10% of its first pass, since its 18.8 GB and R23's route would not fit
in the machine together.

The ECO stage (``flow/eco.tcl``) now works in steps, one a session:
hold at FF in ``func``, the scan clock legs and hold at SS and FF in
``shift``, setup at SS in ``func``, and a route. Each repair step reads
the SPEF of its input database, written by a session of its own, since
extraction drops the router's patches from a database that is written
after it. It locks every cell that it left alone around the
legalization, and removes the wires of each net whose pins changed or
whose cells moved or changed size. A threshold swap keeps a cell's
outline and pins, so its nets keep their wires. The route step clears
the guides of every net that has wires, fails on a net that has neither
wires nor a guide, and routes the rest.

Order of the steps
------------------

Run E5 ran the setup step first on R22's routed database, then hold at
FF. The hold step saw the setup step's 586 changed nets without wires,
hence without delay, and took 203 endpoints at -40.5 ps for misses,
against 15 at -9.9 ps on the routed layout (run V11). Hold repair
inserted 218 buffers for them. The hold steps now come first, on the
routed wires, and the setup step keeps their buffers
(``-skip_buffer_removal``). Run E6 repeated the three repair steps in
that order on R22:

The cells column counts the cells that the step placed (new or
resized), as its legalization reports them.

========== ============================== =============================== ============
Step       Before (extracted)             After (changed nets unrouted)   Cells
========== ============================== =============================== ============
hold func  -9.9 ps, 137 endpoints at FF   +0.6 ps                         93 placed
hold shift -49.6 ps, 291 endpoints        +5.0 ps                         164 buffers
setup      -42.8 ps, 145 endpoints at SS  +3.4 ps                         316 slew buffers, 75 resized (59 VT swaps), 26 pin swaps
========== ============================== =============================== ============

Pin swaps and gate clones change a net's pins without moving a cell, so
the stage compares each net's pins before and after the repair (E5 had
missed the nets of 26 swapped cells).

Scan clock legs
===============

In ``shift``, ``scan_ck`` reached each RX domain about 70 and 78 ps
after ``lclk``'s mean at SS on R22's final layout, against 30 ps
(scan clock report), and 3.4 and 0.5 ps at FF. The tree stage chooses
each RX mux's scan leg (a chain of buffers on its scan input) on
estimated wires. The hold step in ``shift`` now measures the leg's
buffers on the extracted wires in both flavours, and keeps the number
of buffers, and the number of them in SLVT, that brings the RX domain's
mean arrival closest to ``lclk``'s at both corners:

.. code-block:: text

   rx_ck0 scan leg: 5 of 7 buffers kept, 4 in SLVT; offset from lclk +69.9/+4.1 ps (SS/FF) before, +18.2/-18.2 planned, +17.1/-18.9 after
   rx_ck1 scan leg: 7 of 9 buffers kept, 7 in SLVT; offset from lclk +86.3/+7.7 ps (SS/FF) before, +19.8/-19.2 planned, +18.7/-19.6 after

An LVT buffer of the leg is about twice as slow at SS as at FF, more
than the trees, so a cut alone could not meet 30 ps at both corners for
the second lane; swapping buffers to SLVT narrows that spread. The
lines above are R23's.

Run R23
=======

Stage times from ``logs/times.txt``, at 8 threads and 10 in the routes.
A first detailed route of R23 was stopped by the kernel for memory in
its second pass, with trial E6 and sign-off run V12 beside it (about 46
GB together); the figures are those of the second.

================ ========== ============ ==============
Stage            Time (s)   Peak memory  R22 (s)
================ ========== ============ ==============
Clock trees      500        3.2 GB       543
Tree repair      294        2.7 GB       287
Hold, func       136        2.7 GB       127
Hold, shift      122        2.8 GB       110
Global route     330        4.8 GB       320
Detailed route   4,161      24.6 GB      4,412
ECO hold, func   257        5.7 GB       -
ECO hold, shift  380        7.6 GB       -
ECO setup        308        5.8 GB       -
================ ========== ============ ==============

The detailed route ended with no violation after 7 passes:

.. code-block:: text

   pass   0       1       2       3    4  5  6
   viol.  74,420  12,508  10,013  318  4  1  0

The ECO stage's repair steps on R23:

========== ============================== =============================== ============
Step       Before (extracted)             After (changed nets unrouted)   Cells
========== ============================== =============================== ============
hold func  -12.7 ps, 128 endpoints at FF  +0.6 ps                         106 placed
hold shift -45.3 ps, 181 endpoints        +5.0 ps                         107 buffers
setup      -37.4 ps, 161 endpoints at SS  +3.2 ps                         282 slew buffers, 42 resized (30 VT swaps), 2 clones
========== ============================== =============================== ============

The hold repair at FF left one register, ``rx_new_data[420]``, at -6.2
ps (RSZ-0064) in a first try; the step now puts a buffer in front of
each endpoint that the repair leaves, and the second try ended at +0.6
ps.

ECO route of R23
================

The route step had 1,029 nets to route (1,030 with the first listed
net), and cleared the guides of 215,363 routed nets. Its first session
stopped at 20% of the first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tlp_packer.assembled\[409\]$_DFF_P_/SE does not have access point

The pin's net, a ``scan_en`` leaf, was routed and no step had changed
it. The step now lists such a net, exits with status 3, and make runs
it again, with that net's wires removed and its guide kept. (A try that
asked the global router for a new guide in the same session lost the
guides of every unrouted net, and stopped on the first of them.) The
second session stopped the same way at 70% of the first pass, on
``u_window_map.translation[0][1]``'s SE pin. The third ran on, with a
peak of 37.0 GB at 10 threads:

.. code-block:: text

   pass   0      1    2    3   4   5   6   7   8   9
   viol.  7,964  305  137  45  43  43  39  39  39  39

   Viol/Layer          M2
   Metal Spacing        1
   Short               35
   eolKeepOut           3

It was stopped in its eleventh pass, a pass a minute with no progress
and about 50 passes to go. The router's marker report is written only
at the end, so the nets of the 39 violations were not seen. Since every
routed net keeps its wires without a guide, the router cannot move them,
and a short between a new wire and such a wire stays; that is the
likely cause, not yet shown. The next step is to remove, with the
changed nets, the wires of every net whose M1 or M2 shapes cross a cell
that a repair step placed.

The final stage therefore still fills the detailed route
(``FINAL_INPUT = 6_route``), and R23's final layout has no ECO repair.

Sign-off of R22's final layout (V12)
====================================

Run V12 ran some of the checks that V11 had not finished on R22's final
layout (``--only routing,drc,ir,clocks,crossings,gatesim``, 4 cores):

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 315 s
   PASS  gatesim      24 of 24 items passed, 2767 s
   PASS  drc          3 of 3 items passed, 3249 s
           note: the deck ran on 154 of the die's 768 windows; --seed draws others
           note: 74986 markers lie in 15 rules that stock blocks break too, and are not judged

The via enclosure and cell spacing markers of V11 are all in rules
that stock blocks break. V12 was stopped after 1 hour 45 minutes,
before routing, ir and clocks reported, because its 13 GB beside R23's
route and an ECO trial filled the machine and the kernel stopped the
route.

R23's final layout (V13)
========================

Run V13 ran ``--only clocks,slack,electrical,parasitics,corners,equiv,structure``
(10 cores, ``--record``) on R23's final layout, which has no ECO repair.
Structure passed 7 of 7, equiv 6 of 6 (42,499 registers), parasitics 3
of 3 and corners 11 of 11; slack (41 of 48) and electrical (7 of 13)
are open, with the figures below. Hold also misses at TT by 3.3 ps at 8
endpoints in both modes, and at FF in ``shift`` as in ``func``; 13 pins
are over the slew limit at TT and FF. The clocks check had not reported
when this record was written, so the run had not ended and
``runs/signoff.csv`` is not renewed:

========== ======== ========================= ============================================
Mode       Corner   Check                     Worst
========== ======== ========================= ============================================
func       SS       setup                     -37.4 ps, 150 endpoints (``u_tlp_packer.window_low[0][10]``)
func       SS       hold, output setup, hold  +5.1, +14.5, +37.2 ps
func       FF       hold                      -12.7 ps, 29 endpoints (``rx_beat_data[271]``)
shift      SS       hold                      -15.8 ps, 32 endpoints (``u_rx_lane1.g_entry[3].word_q[130]``)
shift      SS       removal                   -0.6 ps, 1 endpoint (``u_rx_lane1.u_write_reset.first_stage``)
func       SS       slew                      556 pins, worst ``u_tlp_packer.option_limits[1][18]`` 1.326 ns
========== ======== ========================= ============================================

These equal the ECO steps' figures before repair on the same layout.
The project's clock report on R23's final layout passes all ten
targets at SS and FF (``lclk`` 264.8 to 322.6 ps, skew 57.8 ps at SS;
182.0 to 232.6 ps, skew 50.6 ps at FF), and its scan clock report shows
the ``scan_en`` leaf fixed (95.8 ps at worst, against 978.8 ps on
R22) and the RX scan offsets still missed at SS without the ECO stage
(69.9 and 86.3 ps, against 30).

Run G13 is ``.ci/run`` on a clean clone of commit f9c1a96 with an
empty HOME: lock, bench, coverage, mutants, the flow to global
placement, the floorplan check, the early sign-off, the scan shift
simulation and the four-state reset check passed, in about 24 minutes.

Not run
=======

No sign-off run judged an ECO layout. The hand-off views, the lane
report and the east pin order were not rebuilt on R23's layout.
