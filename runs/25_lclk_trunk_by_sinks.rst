..
   ----------------------------------------------------------------
   25_lclk_trunk_by_sinks.rst: runs T10 to R14
   ----------------------------------------------------------------

=====================================================
Runs T10 to R14: An lclk Trunk Placed by Its Sinks
=====================================================

These runs rebuilt the clock tree stage on the placement of run P16 (the
placed database of commit 54a4353), at 4 threads. They move every lclk
trunk node to the side of its own sinks, size the leaves and every trunk
level for balance, give ``scan_ck`` a delay on each RX mux's scan input,
and build ``scan_en`` and ``test_mode`` as trees by location. Runs T10 to
T12 were steps toward commit 0be2515, and runs T13 and R14 used the flow
of commit 585af0f. Run R14 takes the new tree through the tree's repair
and the global route stage, without hold repair.

Cause
=====

On R13's global route the latest registers hung below two level-3 trunk
buffers, ``lclk_trunk_0_0_2`` and ``lclk_trunk_0_0_3``, at (29.5, 68.4)
um west of the TAG macro, while the level-4 buffers that they drive lie
east of it. A trunk node stood at the nearest of its leaves to the middle
of its children's box. When that middle fell on an SRAM, the nearest leaf
could lie on the far side, away from most of the sinks. The same rule put
the first level's node at (112.6, 188.2) um, 32 um north of the die's
middle, so that the root wire from the ``lclk`` pin was 152 um long.

The tree stage's balance then had little to work with. Leaf delays, from
a leaf's input to its latest register, ranged from 19 to 59 ps with the
leaf gates sized by load alone, and the slowest size on offer (BUFx4f) could
not hold back the early branches. Most of the 73.1 ps of skew at SS came
from these two sources.

Changes
=======

The tree stage (``flow/cts.tcl``) now builds the lclk tree as follows:

* Each trunk node stands at the middle of its children's box, where its
  longest wire is shortest. A node that falls on an SRAM, or within 2 um
  of one, is moved out over the macro edge that keeps its longest wire
  shortest, which is the side of most of its sinks.
* The first level's node is the middle of the core, moved off PDAT2 in
  the same way, with the root wire from the root buffer counted too. It
  came out at (138.6, 156.6) um, 93 um from the root buffer.
* Leaf buffers and leaf gates are SLVT. Each leaf is timed at each of five
  sizes and takes the slowest whose delay stays within the 90th percentile
  of the leaves' fastest delays (34.5 ps here). The SRAM leaves keep
  BUFx24 or ICGx5.
* Every trunk level is sized for balance from the top, levels 3 and 4
  twice, with BUFx2 and BUFx3 added at the slow end. A size is refused
  where it leaves a slew over 120 ps at the buffer's loads. The sizes of
  one pass are kept only where they lower the latest arrival plus the
  skew, and a branch that the mix of sizes pushes past the level's limit
  steps up a size.

The table gives the levels' sizes in the final tree stage (run T13).

======== ===================================================================
Level    Buffers
======== ===================================================================
Leaves   ICGx2 427, ICGx3 268, ICGx4 131, ICGx5 481 (gates); BUFx4f 124,
         BUFx6f 116, BUFx8 231, BUFx10 213, BUFx12f 129 (free registers)
1        BUFx4f 1, BUFx6f 1, BUFx12f 2
2        BUFx2 2, BUFx3 4, BUFx4f 4, BUFx6f 1, BUFx8 4, BUFx10 1
3        BUFx12f 64 (both passes' sizes were not kept)
4        BUFx2 31, BUFx3 66, BUFx4f 51, BUFx6f 12, BUFx8 49, BUFx10 26,
         BUFx12f 21
======== ===================================================================

Figures at the tree stage
=========================

The table gives ``scripts/clock_report.tcl`` on the tree stage's database
(placement estimate, trunk on M6 and M7), in ps. The former tree is that
of commit 54a4353 on the same placement.

============================ ============ ============ ============ ============ =======
Figure                       Former, SS   T13, SS      Former, FF   T13, FF      Target
============================ ============ ============ ============ ============ =======
lclk insertion, latest       347.3        313.5        240.4        209.0        350
lclk insertion, earliest     274.2        277.1        184.1        177.5        -
lclk skew                    73.1         36.5         56.3         31.6         80
TX0 lag, lead                22.8, 47.2   27.1, 42.2   6.8, 36.4    12.1, 30.0   70, 90
TX1 lag, lead                20.9, 48.2   27.2, 40.8   5.6, 37.0    13.0, 28.9   70, 90
RX0 insertion, skew          172.5, 9.2   172.3, 9.3   94.9, 9.8    94.8, 9.8    200, 50
RX1 insertion, skew          158.6, 9.6   158.4, 9.7   89.1, 10.0   89.0, 10.1   200, 50
============================ ============ ============ ============ ============ =======

The aim for this stage was 320 ps of insertion and 60 ps of skew at SS,
which leaves room for the global route. T13's latest register is
``rsp_data[47]`` and its earliest the packer's ``short_header[246]``.

Global route
============

Run R14 took T13 through the tree's repair (417 s; setup from -76.3 ps
at 855 endpoints to -54.6 ps at 61) and the global route stage with
``5_hold.odb`` linked to ``5_cts.odb``, so without hold buffers (1,802 s,
no overflow, 2,362,434 um). Its repair on the routed estimate went from
-262.1 ps (869 endpoints) to -46.7 ps with 131 endpoints and an endpoint
TNS of -2.0 ns (R13: -60.3 ps, 211 endpoints, -4.1 ns).

On the global route the tree misses both targets at SS and its skew at
FF. The table gives the clock report on ``5_grt.odb`` (global route
estimate) against the trunk sizing's own lines in the stage's log, in ps.

============================ ===================== ===================== =======
Figure                       R13 (former tree)     R14 (T13 tree)        Target
============================ ===================== ===================== =======
Stage log, before sizing     329.1-461.7           310.6-419.3           -
Stage log, after sizing      310.6-418.4           267.1-348.9           -
Clock report, SS             not run               300.3-403.9, 103.6    350, 80
Clock report, FF             not run               196.4-280.0, 83.6     350, 80
============================ ===================== ===================== =======

The TX and RX targets pass at both corners (TX lag and lead at most
25.3 and 47.3 ps, RX insertion at most 171.3 ps, skew at most 11.6 ps).
The latest register, ``cfg_data[0]``, hangs below ``lclk_trunk_0_2_3``.
Along its clock path the global route slows the upper trunk far more
than the placement estimate had it:

.. code-block:: text

   pin                     T13, placement      R14, global route
                           arrival   slew      arrival   slew
   lclk_trunk_0/A (x4f)      89.3    52.1       104.1    96.1
   lclk_trunk_0_2/A (x6f)   148.2    85.1       166.6    91.6
   lclk_trunk_0_2_3/A       202.8    77.9       257.5   178.8
   lclk_trunk_0_2_3_1/A     233.5    24.2       296.9    28.4
   lclk_leaf471/A           265.4    37.6       358.5    98.2
   cfg_data[0]/CLK          298.1    25.4       403.9    36.8

Two causes show. First, the balance of the tree stage gave the upper
levels small buffers (BUFx4f and BUFx6f at level 1, BUFx2 to BUFx6f at
level 2) to hold early branches back, and a small driver loses most when
the routed wire is slower than the estimate: the net of
``lclk_trunk_0_2`` went from 78 to 179 ps of slew. Second, the trunk
sizing of the global route stage reads stale parasitics after its size
changes. Its log shows 267.1-348.9 ps, but the saved database gives
300.3-403.9 ps. A probe of the same stage on T13 with levels 1 and 2 set
to BUFx12f started at 281.9-401.6 ps on the global route; the sizing's
log claimed 251.5-369.3 ps and a new estimate of the result gave
278.5-410.2 ps, worse than before the sizing.

Scan clock in shift
===================

In ``shift`` the three clock muxes pass ``scan_ck``. Its leg to the muxes
is long: the placer put the port's input buffer at the south-east corner,
and the muxes see ``scan_ck`` 223 to 257 ps after the port at SS. Below
the muxes the RX trees are shallower than lclk's, so on the former tree
the RX registers saw ``scan_ck`` 46 to 96 ps before the lclk registers on
average. Each RX mux's scan input (``clk_test``) now takes a chain of
BUFx2 beside the mux. The tree stage builds a chain of 12, times
``scan_ck`` with the muxes set as in shift, and cuts the chain where the
domain's mean arrival comes closest to lclk's at SS (late arrivals) and
FF (early arrivals). Func timing does not see the chains, since the
``rx_ckN`` path enters the mux on its other input.

The table gives ``scripts/scan_clock_report.tcl`` (``shift`` constraints,
``scan_en`` free as in the hold stage) on the tree stage's database: the
mean ``scan_ck`` arrival of each domain after the port and the RX offset
from lclk's, in ps. The report fails an offset over 30 ps.

================ ============= ============= ============= ============= =============
Domain           Former, SS    T13, SS       Former, FF    T13, FF       R14, SS / FF
================ ============= ============= ============= ============= =============
lclk mean        580.8         553.9         394.9         367.5         618.3 / 423.6
lclk spread      73.1          36.5          56.3          31.6          103.6 / 83.6
rx_ck0 mean      534.7         560.7         334.2         349.4         584.5 / 370.8
rx_ck0 spread    139.9         139.9         91.0          90.9          140.3 / 93.0
rx_ck1 mean      489.9         573.9         299.0         345.7         614.7 / 381.2
rx_ck1 spread    145.0         144.9         94.3          94.2          146.9 / 94.8
rx_ck0 offset    -46.1         +6.8          -60.7         -18.1         -33.8 / -52.8
rx_ck1 offset    -90.9         +20.0         -95.9         -21.8         -3.7 / -42.4
================ ============= ============= ============= ============= =============

T13 keeps one BUFx2 on RX0's scan input and four on RX1's, 5 cells in
all, and passes at both corners. On R14's global route lclk's tree is
slower than at the tree stage, so RX0 misses at both corners and RX1 at
FF: the chains are cut on the tree stage's estimate and follow any error
of lclk's tree there.

The RX domains keep a spread of 90 to 145 ps of their own: the capture
registers hang on a tree of two levels (150 to 170 ps at SS in func), the
elastic buffer on the builder's deeper tree. A delay before the mux moves
both, so the chains match the domain's mean, which the elastic buffer's
flops decide. These flops and its pointers launch the RX-to-lclk paths
(Tully-TLP Block Specification, section 8.4).

scan_en and test_mode
=====================

Both nets are now trees by location: leaf buffers (BUFx6f) take at most 24
pins (8 for ``test_mode``) within 40 um, width plus height, and each level
above (BUFx12f) takes at most four buffers with its span limit doubled.
A buffer more than 100 um from its driver is fed through a repeater
halfway, and the port drives the top through repeaters at most 100 um
apart. The former tree took 24 loads a buffer at every level, and its
upper nets spanned up to 380 um. The table gives the worst slew over every
input pin of each net and its tree at SS on the placement estimate,
against the library's 320 ps.

============ ============== ============== ========================
Net          Former tree    T13            Buffers (former, T13)
============ ============== ============== ========================
scan_en      1,328.0 ps     102.8 ps       2,185, 3,901
test_mode    467.5 ps       79.2 ps        3, 10
============ ============== ============== ========================

Without the halfway repeaters the top buffer's four branches of up to
150 um gave 283.5 ps (run T12).

What did not work
=================

Run T10 changed the node rule alone, with the first level's node left at
the middle of its children: the root wire grew to 182 um and the tree
came to 284.6-368.0 ps at SS. The first level's node at the middle of the
core, SLVT leaves and the leaf sizing (run T11) gave 256.0-310.3 ps, 54.3
ps of skew.

The slow sizes at first made things worse. Each level is timed with all
of its buffers at one size, and the mix then loads the level above
differently: in run T12 level 3 took the skew from 43.7 to 67.8 ps, and
in a repeat a second pass of levels 3 and 4 took the latest to 316.2 ps.
The pass rule above keeps level 3 at BUFx12f. The balance also reads
arrivals that run early against a new estimate: it printed 245.2-284.9
ps at its end, and the same database reads 277.1-313.5 ps once every net
is estimated again, 32 ps later at the earliest register and 29 ps at
the latest. The stage's last line is the figure to use, and the cause
was not found.

Cells and run times
===================

T13 has 192,750 cells against 191,022 in the former tree stage, 1,728
more: 1,716 in the ``scan_en`` tree, 7 in ``test_mode``'s and the 5 chain
buffers. The trunk keeps its 340 buffers and the leaves their count.
SLVT cells rose from 1.05% to 2.15% of all cells (2.93% after R14's
repair). The tree stage took 621 s at 4 threads, of which the leaf and
level sizing took 398 s (run T10, with the former sizing of levels 3 and
4 alone, took 221 s in all).

Open
====

The global route figures decide the next pass. The upper levels should
keep strong buffers and leave the balance to the leaves and the two
lowest levels, and both the balance here and the trunk sizing in
``flow/global_route.tcl`` should judge each size on a new estimate of
every net, which the global route stage does only after its sizing. The
trunk's estimate on M6 and M7 at the tree stage should also be set
against the global route, which slowed the root net from 52 to 96 ps of
slew. The scan chains are then to be cut again.

Not checked
===========

Hold repair, detailed routing and sign-off were not run on this tree, so
the hold buffers that the chains save in ``shift`` are not counted. The
figures above are placement and global route estimates.
