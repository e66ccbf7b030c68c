..
   ----------------------------------------------------------------
   06_first_clock_tree.rst: first clock trees on the P3 placement
   ----------------------------------------------------------------

=============================================
Run T1: First Clock Trees on the P3 Placement
=============================================

The clock tree stage (``flow/cts.tcl``) was first run on the placed
database of run P3, with the SRAM clock pins taken off before the tree and
joined afterwards to the nearest register leaf of their own net. The tree
builder was given BUFx4 to BUFx16f in LVT, clusters of 20 sinks within
40 um, a buffer every 60 um, and clock wires estimated on M5. The stage
took 154 s at 5 threads. Latencies below are at SS with placement wire
estimates.

Failures on the way
===================

The first attempts stopped in the tool:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance
                    u_tx_lane1.u_clock_forward.u_invert
   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_L.
   sta::Sta::delaysInvalidFromFanin(sta::Port const*) ... Signal 11 received

The forwarded clock chains are now released for the tree and marked again
after it, dummy loads are off, and the constraints are no longer read a
second time in the tree's session: reading them there crashed the timer.
Repair moved to a stage of its own (``flow/cts_repair.tcl``), which reads
them afresh with the tree built, so that the port budgets count from the
mean clock arrival. A repair in the tree's own session had chased port
paths that were 600 ps off for that reason.

The tree
========

``lclk`` reaches its registers between 415 ps and 702 ps (skew 287 ps),
against targets of 350 ps and 80 ps. The tree builder treats the 59 clock
gates of ``lclk`` as macro sinks, builds them a tree of their own, and
balances it against the register tree with strings of delay buffers (five
BUFx16f after the clock mux on the register side, ten on the way to some
gates). The gates are reached at 341 ps to 548 ps, and their sinks 60 ps to
200 ps later:

.. code-block:: text

   u_posted_queue.u_head_clock_gate     icg  341.2  sinks 541.6-547.7 (4096)
   u_window_map.u_register_gate         icg  346.8  sinks 512.5-516.5 (2420)
   u_cpl_slots.g_slot[12].u_slot_gate   icg  548.0  sinks 643.4-646.7 (105)
   u_fabric_intake.u_forward_gate       icg  373.8  sinks 478.5-548.9 (532)

The clock mux alone takes 85 ps to 99 ps, because the placer left it away
from the ``lclk`` pin. The RX trees are short: the elastic buffer gates are
reached at 143 ps to 165 ps and their entries at 263 ps to 294 ps. TX lane
1's forwarded clock leaves from a leaf 110 ps earlier than its output
flops, so its data trails the clock by 131 ps.

Settings tried
==============

Each setting was built on the same placement and measured on the ``lclk``
registers. None came near the targets, so the tree is a matter of the
clock structure, not of the builder's settings.

=========================================================== ======== ======== ======
Settings                                                    Min (ps) Max (ps) Skew
=========================================================== ======== ======== ======
20 sinks, 40 um, 60 um (the stage's)                        415      702      287
same, without the gates' insertion delay                    288      618      330
automatic clusters, clock muxes moved to their pins         430      679      250
12 sinks, 25 um, muxes moved, no delay-buffer balancing     414      693      279
12 sinks, 25 um, muxes moved, without insertion delay       349      694      345
automatic clusters, no insertion delay, macro clusters 30   347      691      344
=========================================================== ======== ======== ======

The delay-buffer derate setting changed nothing, and moving the gates
beside the clock mux before the tree (done by a scratch script) changed
nothing either, which suggests that the move did not hold; that trial is
not counted.

Diagnosis and next step
=======================

The plan calls for a few coarse clock gates near the root. The RTL has 59
fine-grained gates on ``lclk`` (per completion slot, per NP window slot,
per intake collector, and one each for the posted head and the window
registers), so the tree has to balance branches of 19 to 4,096 sinks that
start deep in the die. The next steps are fewer, coarser gates placed by the
clock mux, the clock muxes placed at their pins by the floorplan, and the
forwarded TX clocks taken from the leaf that drives their lane's output
flops.

Not run: routing and any check after the tree. The RX insertion and skew
to the capture flops and the TX pin windows are measured by
``scripts/clock_report.tcl`` on later runs.

Run T2: lane branches on the P5 placement
=========================================

After run T1 the tree stage (commit eb79e26) moves each clock mux beside
its pin, and gives each lane's registers a branch of their own: a BUFx16f
in the middle of the lane's pin group drives its 264 TX output flops with
the forwarded clock's inverter, or its 264 RX capture flops, and the rest
of each RX clock hangs on a second buffer, with no tree on the RX mux
nets. On the P5 placement (commit e625222, tree stage 188 s at 8 threads),
``scripts/clock_report.tcl`` gave, on placement wire estimates:

========================== ============== ============== ============
Figure                     SS             FF             Target
========================== ============== ============== ============
TX0 lag / lead             44.5 / 43.2 ps 5.2 / 46.8 ps  70 / 90 ps
TX1 lag / lead             37.6 / 48.4 ps 2.9 / 48.3 ps  70 / 90 ps
RX0 insertion / skew       208.7 / 6.3 ps 115.9 / 5.6 ps 200 / 50 ps
RX1 insertion / skew       196.5 / 7.8 ps 111.6 / 6.7 ps 200 / 50 ps
lclk insertion (max)       596.2 ps       376.0 ps       350 ps
lclk skew                  186.9 ps       135.4 ps       80 ps
========================== ============== ============== ============

The TX windows now hold at both corners, and RX lane 0's capture clock is
8.7 ps over at SS: its mux, branch buffer and three tree levels take
208.7 ps. The ``lclk`` figures remain the open item of run T1.
