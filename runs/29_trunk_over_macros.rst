..
   ----------------------------------------------------------------
   29_trunk_over_macros.rst: runs R22, T21, T22, E1 to E3, V7 to V11
   ----------------------------------------------------------------

==========================================================
Runs R22 to V10: The Trunk over the SRAMs, and Scan in rtl
==========================================================

Run R22 is the whole flow from an empty build folder on a new machine,
at 8 threads to global route and 10 in the detailed route: commit
a02b603 to the hold stage (the flow of commit 84d6887), then the global
route of commit e2c1baa. Runs T21 are global routes of R22's tree stage
database alone, without repair, to find why the ``lclk`` trunk lost 80
to 140 ps there. Runs V7 to V10 narrow the ``rtl`` check's 601
registers of run V5 to one step of the placement stage.

Rebuild
=======

The stage times from ``logs/times.txt``. This machine is about three
times as fast as that of run R21.

================ ========== ============ ==============
Stage            Time (s)   Peak memory  R21 (s)
================ ========== ============ ==============
Synthesis        214        1.1 GB       498
Floorplan        28         1.0 GB       57
Grid             28         1.0 GB       54
Placement        665        3.5 GB       2,146
Clock trees      543        3.2 GB       1,334
Tree repair      287        2.7 GB       723
Hold, func       127        2.7 GB       326
Hold, shift      110        2.8 GB       310
Global route     1,288      5.1 GB       2,476
Global route     320        4.9 GB       -
================ ========== ============ ==============

The first global route is that of commit 84d6887 and repeats R21 (280.3
to 400.9 ps at SS on its own line). The second is that of commit
e2c1baa below. Every stage before it repeats R21 exactly: the tree
stage ends at 258.2 to 319.0 ps at SS.

Trunk on the global route
=========================

Cause
-----

Run T21 took R22's tree stage database (``5_tree.odb``) through a plain
global route with the flow's settings and timed the ``lclk`` tree on its
estimate. The tree came to 284.2 to 456.0 ps at SS, against 258.2 to
319.0 ps on the placement estimate. The whole loss lay in one quarter of
the trunk:

=================== ============ ============ ==================
First-level branch  Input (ps)   Registers    Window (ps)
=================== ============ ============ ==================
``lclk_trunk_0``    109.5        9,983        387.6 to 456.0
``lclk_trunk_1``    109.7        12,025       284.2 to 336.8
``lclk_trunk_2``    109.7        7,109        320.0 to 356.7
``lclk_trunk_3``    109.5        7,867        310.5 to 367.3
=================== ============ ============ ==================

``lclk_trunk_0`` drives one wire from the middle of the die (138.6,
156.6 um) to its four children west of the TAG macro (31.8, 122.0 um),
142 um apart. The global router gave that net 271.9 um, 117 um of it on
M2 to M5, and its far end saw a slew of 346.7 ps:

.. code-block:: text

   [INFO GRT-0237] Net lclk_trunk_0 global route wire length: 271.89um
        Layer M2   :  2.85um
        Layer M3   : 16.53um
        Layer M4   : 58.14um
        Layer M5   : 39.90um
        Layer M6   : 63.84um
        Layer M7   : 90.63um

Its guide runs north along the TAG macro's west side, east through the
4 um gap between TAG and NPH0, and on to the middle on the lower layers.
Over an SRAM, M6 is the only horizontal routing layer, since the macros
block M1 to M4. The fabric port's buses cross the TAG column and the
payload buses cross PDAT1 and PDAT3 on it, and with a quarter of M6 held
back, the router counted 35 to 45 tracks used of about 45 in every 5.7
um band across TAG. The trunk's crossing lost to them. The root net took
160.7 um for its 93 um across PDAT1 and PDAT3 for the same reason.

Fix
---

M6 and M7 are light over the whole die (27% and 13% used in R21), so
they now keep a tenth for the detailed router in place of a quarter.
M2 to M5 keep their reserve. The global route stage also no longer
resizes the trunk on its estimate: after a size change the estimator
drops the buffer's nets, and the arrivals read next were 30 to 50 ps
early (run R14). The ECO stage sizes the trunk on extracted parasitics.
T21 repeated the plain global route with each reserve:

=============== ====================== ============ ============
M6, M7 reserve  lclk at SS (ps)        Trunk_0 net  Root net
=============== ====================== ============ ============
25%             284.2 to 456.0         271.9 um     160.7 um
10%             273.5 to 340.0         -            -
5%              272.5 to 338.6         145.9 um     120.3 um
=============== ====================== ============ ============

The net lengths of the 10% probe were not printed.

A tenth holds the trunk on its straight path, and leaves more room to
the detailed router than a twentieth.

R22's global route with the fix (commit e2c1baa): no overflow, 2,361,103
um of wire (R21: 2,442,948 um), and usage of 23.1% on M6 and 8.6% on M7.

.. code-block:: text

   lclk trunk on the global route: 273.1 to 337.5 ps at SS

Setup repair found 194 failing endpoints and ended at +0.002 ps with
none (R21 took twice as long for its repair). The project's clock report
on the saved database (global route estimate) passes all ten targets at
both corners, in ps:

============================== ============== ============== ========
Figure                         SS             FF             Target
============================== ============== ============== ========
lclk insertion, latest         337.5          238.0          350
lclk insertion, earliest       273.1          189.9          -
lclk skew                      64.4           48.1           80
TX0 lag, lead                  59.0, 54.7     23.2, 39.8     70, 90
TX1 lag, lead                  25.9, 49.3     9.6, 35.0      70, 90
RX0 insertion, skew            141.4, 7.4     82.3, 7.9      200, 50
RX1 insertion, skew            142.8, 7.4     83.9, 8.0      200, 50
============================== ============== ============== ========

The latest ``lclk`` registers are the completion slots' data buffer,
the earliest the posted queue's head. R21's figures on the same stage
were 280.3 to 400.9 ps at SS on its own line.

The rtl check and the scan chains
=================================

Run V5 found 601 registers whose next states the ``rtl`` check could not
pair on R21's hold stage, and run V6 none on its floorplan database.
Runs V7 to V10 ran the check alone, 4 cores, on copies of R22's
databases with the final stage's net renaming:

==== ===================================================== ============
Run  Database                                              rtl
==== ===================================================== ============
V7   ``4_place.odb``, after repair                          601 differ
V8   ``4_place_global.odb``, stitched, before repair        601 differ
V9   ``3_pdn.odb`` with the port buffers of placement       7 of 7
V10  V8's database with every SI pin put back on its D net  7 of 7
==== ===================================================== ============

Between V9 and V8 the placement stage places the lane cells, places
the rest globally and stitches the scan chains, and only the stitch
changes the netlist. Before it, each scan flop's SI pin shares the D
net (synthesis and scan replacement leave it so), and V10 shows the
netlist with the chains undone passes. Every one of the 42,560 SE pins
is on ``scan_en``, which the check holds at 0 (``[[inserted]]``), so
no SI pin can reach a register's next state. The 21 netlist registers
without a partner are flops that the RTL leaves unread and that now
drive the next flop's SI. The failure is the check's handling of the
stitched chains, and its row in ``signoff/pending`` says so. In its
place, the design report checks on each layout that every SE pin hangs
on ``scan_en`` through buffers only, and it was seen to fail with one
SE pin moved to ``test_mode`` on a copy of V7's database.

Detailed route
==============

R22's detailed route (commit e2c1baa, 10 threads) ran to no violation
in 8 passes and 4,412 s, with a peak of 24.6 GB:

.. code-block:: text

   pass   0       1       2      3    4   5   6   7
   viol.  76,264  12,460  9,263  329  23  2   2   0

The first pass took 18.5 minutes and the second 20.0; the antenna check
found no net or pin violation. Pin access took about a minute, against
24 minutes in run R21 on the former machine.

The project's clock report on the routed database, extracted (a copy
with the final stage's net renaming), passes all ten targets at both
corners:

============================== ============== ============== ========
Figure                         SS             FF             Target
============================== ============== ============== ========
lclk insertion, latest         327.2          227.6          350
lclk insertion, earliest       265.4          182.9          -
lclk skew                      61.8           44.7           80
TX0 lag, lead                  57.7, 52.3     23.1, 37.9     70, 90
TX1 lag, lead                  26.2, 46.0     10.8, 32.4     70, 90
RX0 insertion, skew            136.3, 6.8     78.8, 7.4      200, 50
RX1 insertion, skew            135.9, 6.1     79.1, 6.9      200, 50
============================== ============== ============== ========

The same report on the final layout gives the same figures.

ECO stage
=========

Run E1 is the ECO stage's setup step on R22's routed database. Its
first try read a SPEF in which 14,800 nets named like their driving
instance lost their nodes (STA-1652 on every ``lclk`` leaf net), so the
stage now renames those nets before extraction (commit 2d530c0). With
the names apart, the step read -43.3 ps of setup at SS, sized the trunk
for speed to 247.2 to 311.8 ps (no balance pass was kept), repaired 186
slew violations with 316 buffers and setup to +0.099 ps. Its detailed route then took every net again, with the routed
wires in place:

.. code-block:: text

   [INFO DRT-0184] Done with 1106154 vertical wires in 9 frboxes and 829285 horizontal wires in 11 frboxes.
       Completing 30% with 3300012 violations.
       Completing 50% with 4906219 violations.

A second try with the former net names put back before the incremental
global route (run E2, 3 threads) showed the same track assignment of
1.1 million wires and the same markers on the ``scan_en`` tree's nets,
so the renaming is not the cause. Both were stopped. The final stage
now reads the detailed route (``FINAL_INPUT = 6_route``), and the ECO
stage stays outside the main path until its route is incremental.

Run E3 tried a repair that keeps the routed wires, on R22's routed
database at SS with extracted parasitics: ``repair_timing -setup
-sequence vt_swap -match_cell_footprint`` with every other move
skipped, in a session of its own and not saved. A first try crashed in
the global router's callback on the first swap (``addDirtyNet``), and
``global_route -start_incremental`` ahead of the repair avoided it.

.. code-block:: text

   VT before: -43.3 ps, tns -762.4
   VT after: -11.0 ps, tns -11.0
   VT changed 58, width changed 1, added 0

Threshold swaps alone took setup from -43.3 ps at 121 endpoints to
-11.0 ps at one (``u_window_map.low_limit[13]``). One of the 58 swaps
changed the cell's width, which a repair in place must refuse.

Sign-off run
============

Run V11 is ``signoff run signoff/tully_tlp.toml -j 12 --record`` on
R22's final layout (fill and GDS of the routed database, final stage
69 s, GDS 22 s). The checks that had ended when this record was
written:

============ ================== ================================================
Check        Result             Note
============ ================== ================================================
size         pass               169,691 cells of 340,000
structure    pass, 7 of 7       27 listed unread inputs
placement    pass, 4 of 4
equiv        pass, 6 of 6       synthesized against final netlist
mutants      pass               survivor 5 as before
lvs          7 of 8             fails only on its stale pending row
rtl          5 of 6, open       600 registers, the tool row of V10
grid         pass, 7 of 7
electrical   7 of 13, open      926 pins over the slew limit at SS
parasitics   pass, 3 of 3
slack        44 of 48, open     setup -43.3 ps at SS; hold -9.9 ps at FF
corners      pass, 11 of 11
power        pass, 6 of 6
============ ================== ================================================

Setup at SS misses at 121 endpoints by 0.76 ns in all, the worst from
``u_posted_queue.beat_fill_seq[0]`` to the packer's ``window_high``.
Hold misses at 15 endpoints at FF in both modes, all from the RX
capture registers to the elastic buffer's words, and at one in shift at
SS (``scan_in[15]``). The worst slew, 1.321 ns, is at the packer's
``option_limits[1][18]``. The ECO stage's repair addresses all three,
and E1 fixed the slew misses that it saw before its route failed.

The project's scan clock report on the final layout fails at SS: the RX
domains see ``scan_ck`` 69.4 and 77.6 ps after ``lclk``'s mean (30 ps
allowed; 3.4 and 0.5 ps at FF), and one ``scan_en`` leaf drives 156 SE
pins at 978.8 ps of slew. That leaf holds the RX entry gates' clones,
which the tree stage made after building the ``scan_en`` tree, so each
clone joined its original gate's leaf. Run T22 ran the tree stage of
commit 59f98c6, which builds the RX storage trees first, on R22's
placement: every ``scan_en`` leaf drives at most 24 pins (R22: 192 on
one), and ``lclk`` repeats 258.2 to 319.0 ps at SS.

Not run
=======

The ECO stage to its end, and the rest of run V11 (routing, drc, ir,
clocks, crossings, gatesim and the constraint audit), which had not
ended when this record was written; the DRC deck had listed about
74,000 markers, most of them via enclosure (``V4.M5.AUX.2``,
``V5.M6.AUX.2``, ``V2.M3.AUX.2``) and cell-level spacing (``M1.S.2``,
``LIG.S.4-5``). Of the via enclosure markers, every ``V2.M3.AUX.2``
(9,902), ``V4.M5.AUX.2`` (19,911) and ``V7.M8.AUX.2`` (2,258) marker
and 2,258 of the 11,368 ``V5.M6.AUX.2`` markers stand at two to four
fixed offsets modulo 5.4 um, the pitch of the M5 straps, so they come
from the grid's via stacks; the rest are not yet sorted by source.
