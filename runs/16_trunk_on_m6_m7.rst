..
   ----------------------------------------------------------------
   16_trunk_on_m6_m7.rst: runs S8 to P11
   ----------------------------------------------------------------

=====================================================
Runs S8 to P11: A Balanced lclk Trunk on M6 and M7
=====================================================

The build folder of runs P7 and P8 was lost with the machine, so the pass
of the current RTL started again from a clean folder, at 8 threads, with
the flow of commit 319a16e up to placement. The clock tree stage then
took the new trunk of commit aa83bb8, and the tree's repair the scan hop
buffers of the commit after it.

Synthesis and placement
=======================

Run S8 gave the netlist of run S7 again (184,347 cells, 325 s). Run P9,
its placement, repeated run P8 to the last printed digit: 15,971 buffers
from ``repair_design`` and a setup repair that ends at -131.5 ps, in
2,838 s. The worst path runs from the tag allocator's staged group
select through the 64-way outstanding word select and the lookup hit to
the completion receiver's pop condition, 19 gates in all:

.. code-block:: text

   Startpoint: u_tag_allocator.stage_group_q[51]$_SDFF_PN0_
   Endpoint: u_cpl_receiver.pop_ready_q$_SDFF_PN0_
     251.1 ^ wire14717/Y (BUFx6f_ASAP7_75t_L)
     ...
    1079.1   data arrival time
    -138.1   slack (VIOLATED)

The pop condition waits on the lookup result only to know whether a
result is on its way into the link error queue. Counting every lookup
in flight as such a push would cut the path, and a queue lookup would
then wait a cycle more whenever the link error queue holds two entries. This is
recorded as the first candidate for an RTL change after the route, and
was not made here.

Run B3: gate-level bench on the synthesized netlist
===================================================

``signoff run --only gatesim`` on the netlist of S8 passed all twelve
bench runs from seed1, seed2, seed3 and from all ones (457 s). Its item
for the final netlist failed for want of a routed database. This is the
first gate-level pass since the bench fix of 02c31af, which had cured
the review run's failure from seed3 on the netlist of run R6.

Run T6: the lclk trunk
======================

A trunk of five levels of LVT BUFx12f on M5 could not reach the far
corner in time: the repeated line costs about 0.65 ps/um at SS and the
far corner lies about 380 um from the lclk pin. Three changes were made
to the tree stage:

* The trunk's first level has no buffer, so the root buffer (now an SLVT
  BUFx16f) drives one wire to the four buffers of the second level at
  mid-die. The four buffered levels are SLVT BUFx12f.
* Clock nets that drive no register are routed on M6 and M7, and the
  placement estimate of every stage takes the lclk trunk nets on those
  layers (``flow/clock_wires.tcl``). The global router keeps the clock
  range only for nets that drive no register, so the leaf nets stay on
  the signal layers and are estimated on M5.
* Each buffer of the two lowest levels is timed at BUFx4f, x6f, x8, x10
  and x12f, and takes the slowest size at which its registers still
  arrive no later than the latest branch of its level at its fastest
  size. The lowest level came out as 155 BUFx4f, 21 x6f, 45 x8, 19 x10
  and 16 x12f.

The table gives the lclk insertion (earliest to latest) and skew at the
clock pins, in ps, on the placement of P9, by three estimates: A with
every clock wire at M5's resistance, B with the trunk nets on M6 and M7
as the flow now estimates them, and C from a global route of the clock
nets alone, with the data nets left unrouted. A is
``scripts/clock_report.tcl`` of commit 319a16e, B the same script now,
and C a probe script outside the flow.

=========== =================== =================== =================== ===================
Estimate    Former tree, SS     T6, SS              Former tree, FF     T6, FF
=========== =================== =================== =================== ===================
A           347.9-444.4, 96.5   328.2-401.1, 72.8   233.4-311.7, 78.3   233.2-299.9, 66.7
B           311.4-388.9, 77.5   287.7-341.8, 54.1   199.0-256.8, 57.8   193.9-240.8, 46.9
C           335.3-446.0, 110.7  294.2-354.7, 60.5   219.9-304.9, 85.0   198.5-250.3, 51.8
=========== =================== =================== =================== ===================

By C, which is closest to the routed tree, the insertion at SS is still
4.7 ps over the target of 350 ps; skew meets its target by every
estimate. Bigger buffers in the
trunk (BUFx16f, BUFx24) made it later, since their inputs load the wire
ahead of them, and repeaters halfway along the root and first-level
wires added 6 to 15 ps. An LVT trunk reached 381.0 ps at best after
balancing. SLVT cells grow from 2,775 to 3,116 (1.6% of all cells). The
tree stage now takes 294 s at 8 threads.

TX lanes
========

The clock report on the tree of T6 found tx0_data[35] trailing tx_ck0
by 90.0 ps at SS, against 70 ps, where the other lane bits trail by at
most 40 ps. The TX output flop's QN also feeds its scan successor, and
there the chain leaves the lane's column: the hop's wire, buffered 30 um
away by repair, loaded the flop with 10.2 fF and slowed its output to a
136 ps slew. The tree's repair stage now moves each such far load of a
TX output flop behind a BUFx2 beside the flop (two flops on P9:
tx0_data[35] and tx0_ctrl[7]).

Run H3: repair and hold with the new tree
=========================================

The setup repair at SS took 2,241 s and ended at -99.2 ps with 114
failing endpoints, from -300.5 ps with the tree in place. Its worst
endpoint is the completion receiver's pop condition again, so that path
now decides the block's setup. Hold repair at FF took 10,281 buffers in
``func`` and ended at -28.1 ps (``rx_beat_data[269]`` at its scan input),
and 1,955 in ``shift``, ending at +10.0 ps, its margin.

================== ===================== ===================== =========
Figure             P8 and H2 (old tree)  P9 and H3 (T6 tree)   Target
================== ===================== ===================== =========
Setup after tree   -84.6 ps, 505 ends    -99.2 ps, 114 ends    0
Hold, func, FF     -52.6 ps, 11,568 bufs -28.1 ps, 10,281 bufs 0
Hold, shift, FF    +10.0 ps, 3,113 bufs  +10.0 ps, 1,955 bufs  0
================== ===================== ===================== =========

The clock report on the repaired database, by the flow's estimate,
passes all ten lane and tree targets at both corners:

============================ =========== =========== =======
Figure                       SS          FF          Target
============================ =========== =========== =======
lclk insertion, latest       341.8       240.8       350
lclk insertion, earliest     287.7       193.9       -
lclk skew                    54.1        46.9        80
TX0 lag, lead                35.1, 32.2  10.6, 31.1  70, 90
TX1 lag, lead                39.6, 38.7  13.9, 33.5  70, 90
RX0 insertion, skew          173.7, 9.0  95.4, 9.5   200, 50
RX1 insertion, skew          153.8, 8.9  87.6, 9.5   200, 50
============================ =========== =========== =======

TX0's lag fell from 90.0 ps on the tree to 35.1 ps with the scan hop
buffers. Estimate C of run T6 puts the lclk insertion at SS 4.7 ps over
its target, so the figure from extracted parasitics decides it.

Runs S9 and P10: the pop condition off the tag lookup
=====================================================

Commit 89d08d7 counts every result that could enter the link error
queue in the pop condition, hit or not, so the tag lookup no longer
reaches ``pop_ready_q``. The bench passed all 18 items with the change,
the mutants 30 of 30 and 20 of 20, and coverage rose to 99.87% of lines
and 99.12% of branches. Runs S9 and P10 synthesized and placed it at 4
threads (277 s and 2,656 s):

=================================== =============== ===============
Figure                              P9              P10
=================================== =============== ===============
Cells at synthesis                  184,347         184,360
Repair's end, worst slack           -131.5 ps       -89.7 ps
Repair's end, total                 -51.1 ns        -38.4 ns
Failing endpoints                   2,295           1,515
``u_cpl_receiver.pop_ready_q``      -138.1 ps       +146.3 ps
=================================== =============== ===============

Most of the gain is a different placement rather than the change: on
P9 the next endpoints (``cfg_data[3]`` at -131.3 ps, and flit receiver
paths near -125 ps) were close behind, and none of them is among the
worst twenty of P10. The worst path of P10 runs from the packer's
``option_queued[1]`` to its ``header[22]`` (-97.4 ps in the placement
report). A lookup result still reaches ``record_suspect_q`` at -53.1 ps
and ``unknown_tag_q`` at -3.1 ps on P10.

A unit probe of the completion receiver, written to check the change,
found that the pop condition drains the error queue at three lookups in
four cycles when every lookup hits, before and after the change, where
section 4.6 of the specification counts one a cycle. This is finding
R24 of the design review, open.

Run R9: global route of H3
==========================

The global route of the H3 database had no overflow on any layer, with
2,248,209 um of wire, M6 at 22.2% and M7 at 8.5% of their capacity. Its
repair on the routed estimate took the setup from -189.6 ps to -92.4 ps
with 33 failing endpoints, the worst again at the pop condition; the
stage took 2,737 s.

On the global route the lclk tree is slower and wider than the
placement estimate had it:

================ =================== =================== =======
Estimate         SS                  FF                  Target
================ =================== =================== =======
Placement (H3)   287.7-341.8, 54.1   193.9-240.8, 46.9   350, 80
Global route     300.2-409.5, 109.3  207.2-296.4, 89.2   350, 80
================ =================== =================== =======

The latest register, ``u_window_map.fabric_size[5][9]``, hangs below two
trunk buffers that the tree stage had sized down to BUFx4f. Routed,
the upper one drives 31.8 fF at a 92 ps output slew, and the lower one
takes 97 ps. The balance of the tree stage had chosen those sizes on the
placement estimate with no margin, so any extra load on a routed trunk
net goes straight into the insertion.

The global route stage therefore sizes the two lowest trunk levels again
on its own parasitics (commit 372ea57), up to BUFx16f and each level
twice. Run on R9's database as a probe, this took 275 s and gave:

================================ ===================
Step                             lclk at SS
================================ ===================
Global route, as built           300.2-409.5, 109.3
Level 3 sized                    289.1-389.7, 100.6
Level 4 sized                    270.3-348.4, 78.1
Level 3 sized again              273.4-346.9, 73.5
Level 4 sized again              279.7-344.8, 65.1
================================ ===================

The TX windows and RX capture clocks on the global route of R9 meet
their targets at both corners: TX lag at most 36.0 ps and lead at most
43.6 ps, RX insertion at most 171.7 ps with 6.7 ps of skew.

Runs T7 and H4: the tree and repair of P10
==========================================

The tree stage on P10 (451 s at 4 threads) sized the trunk to 284.4 to
335.1 ps at SS on the placement estimate. The setup repair (2,401 s)
ended at -99.1 ps with 215 failing endpoints, the worst now at the
packer's ``header[22]``. There, a select computed after an add and
compare drives its loads through a line of twelve BUFx12f slew buffers
in series, about 205 ps of the path. Hold repair at FF took 10,656
buffers in ``func`` and ended at -33.0 ps at a scan input
(``u_cpl_receiver.hold_q[12]``), and 2,128 in ``shift``, ending at its
margin of +10.0 ps. The functional misses are scan inputs, which the
functional constraints still time although ``scan_en`` is held at 0.

The trunk sizing in the global route stage
==========================================

The first run of the new global route stage on P10's database sized the
trunk from 325.6-416.1 ps to 295.1-352.1 ps at SS, and then stopped in
the repair:

.. code-block:: text

   lclk trunk on the global route: 325.6 to 416.1 ps at SS
   lclk trunk level 4 sized: BUFx4f 177 BUFx6f 35 BUFx8 33 BUFx10 8 BUFx12f 2 BUFx16f 1, 295.1 to 352.1 ps at SS
   [ERROR EST-0104] inconsistent parasitics state

The probe on R9 had not run the repair after the sizing. Probes on R9's
database showed that neither an incremental route of the changed nets
nor a new routed estimate clears the state, and that a placement
estimate taken before the routed one does (commit e9876f9). A probe
session that reads a saved global route database cannot repair it at
all (RSZ-0074, a net whose saved route reaches one of its pins), so the
sizing stays in the global route session rather than in a stage of its
own.

Run P11: the packer's header load enable (not kept)
===================================================

After the tree of P10 the worst endpoint was the packer's ``header[22]``.
Its path decides which option starts: an option is assembled from the
queue or the posted preview, its offset is compared with the room left
in the beat, and the pick then gives ``start``, which enables 265 flops,
164 of them header bits. Placement buffered that net as a line of 13
buffers, 226 ps of the path. The header is read only in the cycle after
a start and in the cycles in which the continuing TLP fetches header DWs
(``x_header``), and ``x_header`` blocks every start. A trial change on a
branch loaded the header in every cycle without ``x_header``, which takes
``start`` off those enables and leaves every cycle as it was (18.46
cycles for four writes, 11 cycles of posted latency). The bench, the
mutants (30 of 30, 20 of 20) and coverage (99.87%, 99.12%) passed.

Placed at 4 threads (2,856 s), the header endpoints improved from -97.4
to -60.6 ps, but the block did not:

================================ =================== ===================
Repair's end                     P10                 P11
================================ =================== ===================
Worst slack                      -89.7 ps            -95.7 ps
Total                            -38.4 ns            -40.5 ns
Failing endpoints                1,515               2,044
Worst endpoint                   packer header[22]   intake refuse_write_q
================================ =================== ===================

The packer's window registers (a read of the posted queue's head data
selected by ``pq_read_index``) and units the change does not touch got
worse in the new placement, so one placement cannot separate the change
from the spread between placements. The change was not merged. It
should go in together with a fix of the window read path, and be judged
on more than one placement. Clock trees, the four-state check and the
gate-level bench were not run on it.

Run R10: global route of H4
===========================

The global route of H4, with the commit that resets the estimator, had
no overflow (2,248,456 um). The trunk sizing took the lclk tree from
325.6-416.1 ps to 295.1-352.1 ps at SS, 2.1 ps over the insertion
target, with 57.0 ps of skew:

.. code-block:: text

   lclk trunk on the global route: 325.6 to 416.1 ps at SS
   lclk trunk level 3 sized: BUFx4f 23 BUFx12f 1 BUFx10 3 BUFx8 35 BUFx6f 2, 312.8 to 369.6 ps at SS
   lclk trunk level 4 sized: BUFx4f 158 BUFx6f 40 BUFx8 41 BUFx16f 11 BUFx12f 2 BUFx10 4, 295.2 to 352.8 ps at SS
   lclk trunk level 3 sized: BUFx8 51 BUFx16f 9 BUFx4f 3 BUFx12f 1, 295.1 to 354.9 ps at SS
   lclk trunk level 4 sized: BUFx4f 177 BUFx6f 35 BUFx8 33 BUFx10 8 BUFx12f 2 BUFx16f 1, 295.1 to 352.1 ps at SS

Its setup repair on the routed estimate starts from -154.2 ps (2,741
endpoints, the worst at ``u_tag_allocator.release_q``). The earliest
register sits at 295 ps whatever the lowest levels do, so the last
picoseconds must come from the upper levels or the root, which the
sizing leaves alone.

A probe of the same stage on H4 without the trunk sizing (the global
route script of commit 657afb7) ended its repair at -45.5 ps with 159
failing endpoints, the worst at the packer's ``header[28]``, against
-92.4 ps and 33 endpoints on R9 with the pop condition still on the tag
lookup. The repair of R10 itself had not ended when this record was
written, so its setup figures are not given here.
