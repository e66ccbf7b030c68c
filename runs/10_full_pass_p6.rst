..
   ----------------------------------------------------------------
   10_full_pass_p6.rst: run P6 from synthesis to global route
   ----------------------------------------------------------------

=============================================
Run P6: From Synthesis to Global Route
=============================================

Run P6 is the first pass of the RTL of commit 8a938fe through every stage
to global routing, with the flow of commit 66f2b0f (the tree stage of run
T4) and the global route settings of the commit that records this run.
Each stage ran at 8 threads in ``build/`` from ``make``; times are the
stages' own.

================ ======== ==================================================
Stage            Time     Result
================ ======== ==================================================
synthesis (S6)   388 s    184,122 cells, 25,726 um2
floorplan, grid  300 s    core 234.52 x 304.56 um, die 238.84 x 313.20 um
placement        2,905 s  WNS -74.3 ps, TNS -42.4 ns at SS, 185,597 cells
clock trees (T4) 211 s    920 leaf gates; see 09_leaf_gates_and_lane_leaves
setup repair     2,033 s  WNS -304.8 ps to -39.4 ps, 86 endpoints
hold, func (FF)  343 s    13,280 endpoints; -93.0 ps to -78.8 ps, 15,175 buffers
hold, shift (FF) 262 s    1,797 endpoints; to +10.0 ps, 5,077 buffers
global route     3,170 s  no overflow; WNS -148.4 ps to -39.4 ps, 80 endpoints
================ ======== ==================================================

Timing figures are the flow's own, on placement estimates up to hold and on
global route estimates after it, at SS for setup and FF for hold, with the
SRAMs' typical-only views (estimates).

Setup after the tree
====================

.. code-block:: text

      0* | ... | -304.766 | -32106.0 | -132563.2 | 2395 | u_posted_queue.u_head_clock_gate.u_icg_leaf180/ENA
   final | ... |  -39.442 | -24651.9 |    -666.9 |   86 | cpl_buffer_release$_SDFF_PN0_/D

The worst start was a leaf copy of the posted head's clock gate: its
enable now reaches 205 copies, and the copies take the clock from the
shallow gate tree (run T4), so the enable has 130 ps less time than before.
Repair closed it. The last path runs from the packer's option registers
to ``cpl_buffer_release``, through 36 cells with a 70 ps wire at the end.

Hold
====

The functional session stopped short at the SRAM write data pins:

.. code-block:: text

       0 | ... | -93.006 | -172899.375 | u_np_queue.u_nph1.u_macro/wd_in[17]
   final | ... | -78.770 |  -31301.656 | u_np_queue.u_nph1.u_macro/wd_in[17]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The shift session then repaired every hop of the chains it timed to
+10.0 ps with 5,077 buffers. With the stitch of commit 0121323 the
functional session found 13,280 misses (25,629 in run H1) and added 15,175
buffers (25,184 in run H1).

Global route
============

The first global route was timing driven, and spent over 15 minutes in its
maze routing passes recomputing the whole design's delays, without
reporting a pass; it was stopped (a stack sample showed
``FastRouteCore::CalculatePartialSlack`` under ``mazeRouteMSMD``). The
stage now routes without timing weights and repairs afterwards. The
second route took 5 min 43 s and needed 11 extra passes to clear its
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1056118        536539           50.80%             0 /  0 /  0
   M3             1798266       1004473           55.86%             0 /  0 /  0
   M4             1656345        658010           39.73%             0 /  0 /  0
   M5             1726907        571058           33.07%             0 /  0 /  0
   M6             1350470        305753           22.64%             0 /  0 /  0
   M7             1377190        118839            8.63%             0 /  0 /  0
   Total          8965296       3194672           35.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2291199 um

Repair on the routed estimate fixed 376 slew and 2 capacitance misses with
660 buffers, and took setup from -148.4 ps to -39.4 ps (80 endpoints, the
worst at ``u_tlp_packer.header[23]``). The design area is then 46,156 um2,
65% of the core.

The SLVT share at the end of hold repair is 1.59% of 211,217 cells
(``scripts/design_report.tcl`` on ``5_hold.odb``).
