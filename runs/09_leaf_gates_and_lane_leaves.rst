..
   ----------------------------------------------------------------
   09_leaf_gates_and_lane_leaves.rst: clock structure trials on P5
   ----------------------------------------------------------------

================================================
Run T3: Leaf Clock Gates and Lane Leaf Buffers
================================================

The tree stage (``flow/cts.tcl``) was changed and tried on the placed
database of run P5 (commit e625222), one trial a session at 4 threads, 210
s to 260 s each. Latencies are from ``scripts/clock_report.tcl`` at each
corner alone, on placement wire estimates; they are not sign-off figures.

What run T2 left
================

``lclk`` reached its registers between 409 ps and 596 ps at SS (skew
187 ps), with 59 clock gates at the heads of subtrees of 19 to 4,096
registers, and RX lane 0's capture clock took 208.7 ps (three tree levels
below its branch buffer).

Changes
=======

* Each ``lclk`` clock gate is cloned, one copy for each cluster of at most
  20 of its registers (recursive halving at the median of the cluster's
  longer side), and each copy is placed in the middle of its cluster. The
  copies share the gate's enable and test enable. The 59 gates became 920
  leaf gates, which drive their registers directly.
* Each TX and RX lane branch buffer drives one BUFx12f leaf buffer for each
  cluster of at most 24 of its registers (16 a lane); the builder no longer
  builds trees below the lane branches.
* The clock mux of ``lclk`` drives one root buffer.
* ``scan_en`` (42,891 pins with the gate copies) and ``test_mode`` (31
  pins) get buffer trees built by the same clustering, with at most 24 and
  8 loads a buffer. Both are held constant by case analysis, so timing
  repair had left them unbuffered; the global router of a trial on P5 made
  no progress for 16 minutes on ``scan_en`` alone and was stopped:

  .. code-block:: text

     [WARNING GRT-0281] Net scan_en has a large fanout of 42031 terminals.

A trace of the ``lclk`` clock path showed that the tree builder had moved
the root buffer to the middle of the die, so that the clock mux (AO22x2)
drove 115 um of wire: its output arrived 93 ps after the port with a slew
of 169 ps, and the root buffer's input at 122 ps. The stage now puts the
root buffer back beside the mux after the tree is built.

Figures
=======

Each row adds to the one before; trial b and d change one builder setting
of trial a or c.

===== ============================================ ================ ================ ============= ==============
Trial Change                                       lclk SS (ps)     lclk FF (ps)     RX0/RX1 SS    TX lag/lead SS
===== ============================================ ================ ================ ============= ==============
T2    run T2, for reference                        409-596, 187     241-376, 135     208.7 / 196.5 44.5 / 48.4
T3-0  leaf gates, RX leaf buffers                  398-515, 117     234-323, 89      175.6 / 162.5 40.7 / 54.1
T3-a  and TX leaf buffers, lclk root buffer        407-508, 101     244-333, 89      175.2 / 162.1 42.7 / 36.1
T3-b  a with clusters of 30 in 50 um, 80 um trunks 410-509, 99      246-342, 96      175.2 / 162.1 -
T3-c  a with the root buffer moved back            357-467, 109     230-327, 97      172.5 / 158.6 29.6 / 48.1
T3-d  c without the gates' insertion delay         328-470, 142     204-319, 116     172.4 / 158.6 30.6 / 47.5
===== ============================================ ================ ================ ============= ==============

The lclk columns give earliest-latest insertion and skew; TX gives the worse
lane's lag and lead. Trial c also had the builder's level balancing, which
changed nothing measurable; the stage keeps trial c's structure with the
builder's default balancing.

The RX capture insertion now meets 200 ps at SS by 24 ps (lane 0) and the
TX windows hold at both corners. ``lclk`` still misses: at SS, after the
root buffer at about 165 ps from the port, the register tree has seven
levels of BUFx16f, whose first levels split two or three ways, each level
40 ps to 80 ps. The cluster settings did not change the depth. The next
step is a tree of our own for ``lclk``: a trunk from the east edge with
wider fanout at each level, built by script like the lane leaves.

Run T4: the tree of run P6
==========================

The stage as committed after run T3 built the tree of run P6 (commit
8a938fe RTL, scan stitch of commit 0121323) in 211 s at 8 threads: 920
leaf gates, 2,185 buffers in four levels for ``scan_en`` and three for
``test_mode``.

=========================== =============== =============== ============
Figure                      SS              FF              Target
=========================== =============== =============== ============
TX0 lag / lead              30.2 / 35.5 ps  12.2 / 30.1 ps  70 / 90 ps
TX1 lag / lead              39.2 / 40.5 ps  16.3 / 32.3 ps  70 / 90 ps
RX0 insertion / skew        171.1 / 10.8 ps 94.9 / 11.4 ps  200 / 50 ps
RX1 insertion / skew        157.7 / 9.6 ps  89.7 / 10.3 ps  200 / 50 ps
lclk insertion, earliest    356.6 ps        231.9 ps
lclk insertion, latest      485.2 ps        344.0 ps        350 ps
lclk skew                   128.6 ps        112.1 ps        80 ps
=========================== =============== =============== ============

A trace of the latest register shows the root buffer's output reaching the
tree's first buffer in the middle of the die 67 ps later, over an
unbuffered trunk, and the stage above the leaf buffers taking 97 ps:

.. code-block:: text

    48.5 BUFx16f  lclk_clock_branch (fanout 2)
   115.6 BUFx16f  clkbuf_regs_0_ (fanout 3)
   ...
   332.4 BUFx16f  clkbuf_7_7_0_lclk_clock_branch_regs (fanout 9)
   429.9 BUFx16f  clkbuf_leaf_58_lclk_clock_branch_regs (fanout 15)
   485.2 SDFHx1   u_tag_allocator.stage_buffer_word_q[26]$_DFF_P_

The earliest registers are behind leaf gates, which the builder puts on a
tree of their own. One trial on the same placement took the leaf gates off
before the tree and joined each to the net driving its nearest leaf
buffer. It was worse: 287 ps to 571 ps at SS (skew 284 ps), since the TX
branches were then alone on the shallow tree and the leaf nets that took
several gates slowed down. That trial was dropped, and run P6 went on with
the tree above.
