..
   ----------------------------------------------------------------
   33_grid_route_and_hold_fix.rst: runs R24, E13, V17, V18, W5, G17
   ----------------------------------------------------------------

==================================================================
Runs R24, E13, V17, V18, W5: 8 um Grid Routed, Last Hold Repair
==================================================================

Run R24 is the first detailed route with the M8 straps every 8 um
(commit 90372e2), from the placement, tree and global route of grid
trial D1, whose stage inputs equal those of that commit but for comments
in ``flow/pdn.tcl``. E13 is the ECO stage on R24 with a new last step,
``flow/eco_fix.tcl``, for the slew and hold misses that the ECO route
leaves. V17 is the clocks check alone on E12's final layout, V18 a
sign-off run without the constraint audit on E13's final layout, and
W5 the hand-off of E13. G17, ``.ci/run`` on a clean clone of commit
20b565b with an empty HOME, passed in 1,324 s beside R24's route.

Route with the 8 um grid (R24)
==============================

The route converged in 8 passes, 4,233 s at 10 threads with a peak of
24.7 GB (R23 on the 16 um grid: 69 minutes, 24.6 GB). Violations after
each pass:

.. code-block:: text

   76208 12648 10134 340 2 1 1 0

ECO stage (E13)
===============

The repair steps of commit 70f7a23 ran unchanged on R24's route:

=============== ======== ============================================= =====================
Step            Time     Slack                                         Nets routed again
=============== ======== ============================================= =====================
``hold_func``   338 s    hold FF -11.2 to +0.4 ps (1,183 endpoints)    1,967
``legs``        384 s    RX scan legs: 5 of 7 and 6 of 9 buffers kept  5
``hold_shift``  416 s    hold -49.2 to +10.0 ps                        144
``setup``       541 s    setup SS -38.0 to +3.2 ps; 845 slew buffers   1,714
route           5,393 s  8 passes, 0 violations, 24.3 GB               every signal net
``eco_swap``    166 s    setup SS -19.4 to +3.3 ps (34 swaps)          none
=============== ======== ============================================= =====================

The ECO route passes were 76,856, 12,792, 10,113, 317, 6, 1, 1 and 0.
It took 44% longer than E10's (3,735 s) because a trial route of the
new step ran beside it for 30 minutes. The hold step's repair stopped
short of its 10 ps margin (RSZ-0064) and left +0.4 ps, and the swap
step left 4 pins over the slew limit at SS, where six drivers were
already SLVT or their swap was not enough.

Last repair of slew and hold (new step)
---------------------------------------

``flow/eco_fix.tcl`` works on the routed database after the swaps, one
session a step, each reading the SPEF of its input from a session of
its own:

* ``slew``: ``repair_design`` at SS with a 5% margin on the extracted
  wires. The worst pin was ``_298913_/B`` at 351.2 ps, behind an
  SLVT AO21x1 that drives 30.0 fF.
* ``func`` and ``shift``: at FF alone, as sign-off times them, every
  endpoint with less than 3 ps of hold gets a BUFx2 in front of its pin,
  round by round, unless its setup slack at FF is under 300 ps.
* ``route``: only the nets of new or resized cells and the nets whose
  pins changed are routed, with the guides of the incremental global
  route.

Tried on E12's final layout, the step found the misses that V15 and V16
reported and mended them with 15 buffers in ``func`` (+3.0 ps) and 13
in ``shift`` (+3.5 ps). On E13:

=========== ======== ========================================== =============
Step        Time     Result                                     Nets routed
=========== ======== ========================================== =============
``slew``    365 s    4 pins over to 0; 32 buffers in 20 nets     52
``func``    326 s    hold FF -40.8 ps (TNS -297.8) to +3.0 ps    68
``shift``   309 s    hold FF -6.1 ps to +3.3 ps                  8
``route``   907 s    stopped in its first pass (DRT-1231)        217
=========== ======== ========================================== =============

The worst ``func`` endpoint after the ECO route was the PDAT3 macro's
``wd_in[16]`` at -40.8 ps, then eight RX lane 0 elastic buffer words
(``word_q[224]``, -27.5 to -22.9 ps). A buffer adds 6 to 10 ps at FF,
so the first try with three rounds left ``wd_in[16]`` at -16.4 ps; the
step now takes up to eight rounds, and put 55 buffers in ``func``.

The step's route stopped in its first pass on a pin without an access
point, ``u_tlp_packer.assembled[156]/SE`` on the routed scan enable
net ``scan_en_tree_0_2416_net``, as R23's and E7's routes had on other
SE pins:

.. code-block:: text

   nets to route: 217, of them listed after a stop: 0; routed nets without their guides: 217806
   [ERROR DRT-1231] Pin u_tlp_packer.assembled\[156\]$_DFF_P_/SE does not have access point

The step now lists such a net, exits with status 3, and make runs it
again with that net's wires removed. Each session spends about 15
minutes in pin access and the first pass. The second session was still
running when this record was written, so the final layout is still the
swap step's, and ``make eco-fix`` stays out of the default flow
(``FINAL_INPUT`` is 6_eco_swap).

Open nets after the swap step
=============================

Run V18's lvs check found 89 of 218,011 nets open in the GDS:

.. code-block:: text

   fail opens: 89 of 218011 nets open: _012237_ (_319187_/B on M1 at 116.991 123.237 um
   does not reach _177711_/A), hfn_12311_0_4_net (hfn_12311_0_4/Y on M1 at 105.500
   123.894 um does not reach _178072_/A), ...

A count of the nets in the database gives the cause. In ``6_eco.odb``
every multi-pin signal net has wires. In the final database, made from
``6_eco_swap.odb``, 89 multi-pin nets have none, and 103 of the 125
signal nets of the 40 swapped cells (34 for setup, 6 for slew) are
among them. The swap step opens the incremental global route for the
resizer's callbacks, and a master swap under it drops the wires of the
cell's nets, though the LVT and SLVT abstracts have the same pins. The
same step made E12, so its final layout and the W4 hand-off had the
same fault, and V16's setup figure timed those nets without wires.
The step now decides the swaps in its session, then applies them with
``swapMaster`` to ``6_eco.odb`` in a session of its own without the
global router, and stops if any multi-pin signal net is left without
wires. Run again on E13's ECO route (E14), it applied the same 40 swaps
and left none:

.. code-block:: text

   swaps applied: 40, signal nets without wires: 0

V19 (lvs and routing on E14) passed lvs 7 of 7; its routing check had not finished when it was stopped. That stop has not yet
been seen to fail on a bad input: the first try, whose swap list lost
the escapes of bracketed names, stopped earlier on the name lookup.

Sign-off of E13 (V18) and clocks on E12 (V17)
=============================================

V18 ran every check of commit 1d455d5 but clocks, sdc, constrained and
exceptions, which wait for the constraint audit of about three hours,
and bench, coverage and mutants, which G17 had passed. Its results:

=============== =========================================================
Check           Result on E13
=============== =========================================================
passed          lock, rebuilt (10 of 10), size, structure, equiv,
                crossings, grid, gatesim (24 of 24), power, drc, corners,
                placement
ir              1.83% on VDD (12.8 mV), 2.07% on VSS (14.5 mV): passes;
                the check failed only on the stale pending row
slack           setup passes in both modes; hold at FF -13.4 ps at 5
                endpoints in func and 7 in shift (pq_beat_data[331] to
                pq_beat_data[415]/SI)
electrical      4 pins over the slew limit at SS, worst 351.1 ps
lvs, parasitics 89 nets open, without parasitics (the swap step's fault)
rtl             600 registers (tool item, tried again)
=============== =========================================================

The routed drop on VSS, 2.07%, lies above D1's estimate of 1.45% from
the global route. The ir figures, like V15's, count the locked SRAM
power on top of each macro's Liberty power. V17 ran the clocks check
alone on E12's final layout: it passed 10 of 10 in 10,977 s at 3 jobs,
with the RX capture registers' offset entry ("528 listed registers are
not held to the mean arrival").

Hand-off of E13 (W5)
====================

The lane report, pin order, clock and scan clock reports, design
report, scan shift simulation and four-state check all passed on E13's
final layout, before the swap fix: TX setup slack at least 13.7 ps at
SS, RX insertion at most 136.1 ps with 6.4 ps of skew, ``lclk`` 261.6 to
319.1 ps (57.5 ps of skew) at SS and 178.9 to 227.1 ps at FF, the RX
scan clocks 19.1 and 19.3 ps late at SS, SLVT 1.89% of 215,209 cells,
16 chains shifted. Their timing held the 89 open nets without wires.
The hand-off views were written again from E14.

Not run
=======

The clocks, sdc, constrained and exceptions checks on E13 or E14, and
every check but lvs on E14. V18's routing, antenna and goals checks
had not finished when the run was stopped. The retry of the fix step's
route. A layout picture of E13.
