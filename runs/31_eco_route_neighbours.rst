..
   ----------------------------------------------------------------
   31_eco_route_neighbours.rst: runs E7, V14 and W2
   ----------------------------------------------------------------

============================================================
Runs E7, V14 and W2: ECO Route Over New Cells, Full Sign-off
============================================================

Run E7 is the ECO stage's route on R23's repaired database with the
routed nets over the new cells routed again. V14 is a complete sign-off
run of R23's final layout, which has no ECO repair, and W2 builds the
hand-off views, the lane report and the east pin order of that layout.

ECO route over the new cells (E7)
=================================

Change
------

The ECO route of R23 kept 39 violations on M2 (35 shorts) from its
seventh pass to its tenth, where new wires met routed nets that keep
their wires and have no guide, which the router does not move. The
route is now a script of its own (``flow/eco_route.tcl``), so that a
change to it does not run the repair steps again. Before routing it
finds each cell that the repair placed (a cell none of whose signal
nets has wires) and removes the wires of every routed net whose M1, V1,
M2 or V2 shapes come within 0.1 um of such a cell. Those nets keep the
route stage's guides and are routed again with the changed nets:

.. code-block:: text

   cells placed by the repair: 614, routed nets over them routed again: 2005
   nets to route: 3034, routed nets without their guides: 213358

Result
------

The route stopped three times on a pin without an access point
(DRT-1231), each time on a routed net that the router had to take up
in a repair pass: ``u_tlp_packer.assembled[409]/SE`` and
``u_window_map.translation[0][1]/SE`` as in R23, then
``u_posted_queue.head_data[3][171]/SI`` in the third pass of the third
session. These pins lie 0.7 to 3.4 um from the nearest new cell, so
nearness to the new cells does not find them. The fourth session ran
55 passes in 40 minutes (the router skipped the last three) and did
not converge. Its violations after each pass:

.. code-block:: text

   19229 689 285 16 12 8 8 5 5 5 5 5 5 5 70 70 70 70 70 70 70 197 175
   175 175 175 120 119 119 209 198 197 197 78 78 78 78 190 189 189 81
   81 78 78 78 206 186 74 74 74 224 63 62 62 62

=================== ===== ===== ===== =====
Violations at end   M2    M3    M4    V4
=================== ===== ===== ===== =====
Short               8     2     3     0
eolKeepOut          33    2     6     0
Metal Spacing       2     4     0     0
EOL                 1     0     0     0
CutSpcTbl           0     0     0     1
=================== ===== ===== ===== =====

The step took 7,389 s over its four sessions, with a peak of 24.0 GB.
On its own extraction setup at SS came out at -61.2 ps (TNS -9.88 ns),
against -37.4 ps on R23's route and +3.2 ps that the setup step had
reported with its changed nets unrouted. The worst path is the
same on both layouts, from ``cfg_index[4]`` to
``u_window_map.pcie_base[4][12]/D``:

==================================== ============ ===========
Stage of the path at SS              R23 route    E7
==================================== ============ ===========
``wire10396``, cell                  BUFx10       BUFx16f
``wire10396/A``, wire delay, slew    15.3, 55.4   57.1, 175.0
``wire10396/Y``, fanout, delay       19, 36.8     10, 48.2
``_176795_/A`` arrival               536.5        591.8
Slack at ``pcie_base[4][12]/D``      -2.3         -61.2
==================================== ============ ===========

The setup step had resized ``wire10396`` and split its loads while the
nets that it changed had no wires and so no delay; routed, the moved
buffer's input wire grew by 42 ps. Every repair step judges the nets
that it changes on ideal wires, so its gains are overstated wherever a
cell moves. FINAL_INPUT stays ``6_route``.

Wires of the changed nets (E8)
------------------------------

Trial E8 ran the setup step's repair twice on R23's database after the
hold steps, without saving: once as the stage had it, and once with
``estimate_parasitics -placement`` before the SPEF is read. The SPEF
replaces the estimates on every routed net, so both sessions start at
-37.4 ps; the nets that the repair makes get the estimate only in the
second:

.. code-block:: text

   Net net28896                        (first session)
    Wire capacitance: 0.000
   Driver pins
    wire28912/Y output (BUFx3_ASAP7_75t_L) (228, 218)

   Net net28896                        (second session)
    Wire capacitance: 9.638
   Driver pins
    wire28912/Y output (BUFx6f_ASAP7_75t_L) (228, 218)

================================ ====================== ======================
Setup at SS                      SPEF alone             with estimates
================================ ====================== ======================
Before repair                    -37.4 ps               -37.4 ps
After ``repair_design``          -29.0 ps, TNS -0.83 ns -29.0 ps, TNS -0.82 ns
After ``repair_timing``          +3.2 ps                +3.4 ps
================================ ====================== ======================

The repair steps now read placement estimates before the SPEF
(``flow/eco.tcl``). Run E9 ran them so on R23's routed database. Its
shift hold step stopped after the scan clock legs were set:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The leg edit removes buffers and nets with odb calls, outside the
resizer that keeps the estimates. The legs are therefore a step of
their own (``legs``), which reads the SPEF alone and repairs nothing,
and the shift hold step follows it in a new session. E9 then ran
through:

=============== ======== ====================== ================================================
Step            Time     Slack                  Changes
=============== ======== ====================== ================================================
``hold_func``   260 s    hold FF -12.7 to +0.6  185 nets to route, one delay buffer
``legs``        333 s    legs only              as R23: rx_ck0 +17.1/-18.9, rx_ck1 +18.7/-19.6
``hold_shift``  348 s    hold -45.3 to +5.0     38 nets to route
``setup``       314 s    setup SS -37.4 to +3.4 291 slew buffers in 164 nets and 15 resized,
                                                then 15 buffers, 53 resized (33 VT swaps)
                                                and 19 pin swaps
=============== ======== ====================== ================================================

No route has been run on E9's database.

Next
----

The route must give the router room to move what it meets. Removing
every signal wire and keeping all guides routes the whole block again
(about 70 minutes, as R23) and is the next trial, on a database
repaired with estimates.

Hand-off of R23's final layout (W2)
===================================

Run W2 ran ``make views``, ``make lane-report`` and ``make pin-order``
at commit 5a72322 on R23's final layout, ``make views`` at three jobs of
two threads beside V14. The layout step (extraction, netlist, abstract)
took 216 s and 2.1 GB, and each of the six timing models 282 to 379 s
and 3.3 to 3.4 GB. The views are committed under ``handoff/``, with the
checksums of the netlist, the SPEF and the GDS. Every lane target holds
at both corners (figures in ps):

=========================== =========== ============ ============
Lane figure                 Target      SS           FF
=========================== =========== ============ ============
TX0, TX1 arrival spread     at most 100 55.6, 23.7   29.4, 20.9
TX0, TX1 setup slack        at least 0  14.5, 44.9   48.5, 60.3
TX0, TX1 hold slack         at least 0  37.2, 43.5   51.5, 57.4
RX0, RX1 greatest insertion at most 200 136.5, 135.9 78.7, 79.1
RX0, RX1 skew               at most 50  6.5, 6.3     6.9, 7.0
RX0, RX1 setup slack        at least 0  236.6, 258.1 259.4, 270.4
RX0, RX1 hold slack         at least 0  233.5, 213.8 250.0, 239.0
=========================== =========== ============ ============

The east pin order check passed on all 1,064 east pins. The scan shift
simulation (``make scan-sim``) passed through the 16 chains of 1,379 to
3,081 flops of the final database, and the four-state reset check
(``make xcheck``) on the final netlist found none of its 11 control
outputs unknown in 100 samples over 50 cycles.

Complete sign-off run of R23's final layout (V14)
=================================================

Run V14 is ``signoff run signoff/tully_tlp.toml --record -j 12`` at
commit 5a72322 on R23's final layout (no ECO repair), from 06:53, with
nothing else large on the machine. The results below are in the order
in which the checks reported:

.. code-block:: text

   PASS  lock, size, bench, structure, design, coverage, equiv (6 of 6),
         mutants, lvs (7 of 7, 842 s), crossings (10 of 10), gatesim
         (24 of 24, 1731 s), drc (3 of 3, 1796 s; 75,168 markers in 15
         stock rules), power, placement, parasitics, corners (11 of 11),
         exceptions (3 of 3), constrained (19 of 19), sdc (25 of 25),
         grid (7 of 7), macros (15 of 15), goals (6 of 6)
   OPEN  rtl          5 of 6, 601 of 42,930 registers (tool item)
   OPEN  electrical   7 of 13, 556 slew pins at SS, 13 at TT and FF
   OPEN  slack        41 of 48, setup SS -37.4 ps, hold FF -12.7 ps,
                      hold shift SS -15.8 ps
   OPEN  clocks       12 of 16, port skew of u_rx_lane0.write_enable
                      83.5 ps and u_rx_lane1.write_enable 82.8 ps at SS
   FAIL  ir           0 of 2, drop/VSS 2.8813 %, drop/VDD 2.8524 %
                      (at most 2.5) at u_np_queue.u_nph0.u_macro
   FAIL  routing      6 of 7, nothing fails under the pending row
                      tully_tlp:routing: remove the row
   SIGNOFF FAIL tully_tlp (not signed off): 22 passed; failed: routing, ir

The run took 11,561 s. The constraint audit ran single threaded,
``func`` from 07:50 to 08:53 and ``shift`` from 08:53 to 09:56, and the
routing check's tiles waited for it. ``--record`` wrote 17 figures to
``runs/signoff.csv``, among them 161.98 mW (75.40 in the macros, 22.06
in the clock networks, 41.78 in registers, 22.74 in other logic) and
1,929,610 um of wire.

* Routing passes for the first time: no rule marker, open or short on
  R23's route. Its pending row is removed.
* The ``[[timing.offset]]`` entry was judged: 526 listed capture
  registers are held apart. Each lane's ``capture_ctrl_q[0]`` is named
  ``write_enable`` by synthesis (``assign write_enable =
  capture_ctrl_q[0]``), so the pattern missed it; the entry now names
  both.
* IR drop misses: 2.85% and 2.88%, where V1 measured 1.60% and 1.89%
  before the grid's via cut pitch was widened for the router's memory
  (commit 3adff40, ``runs/23_route_memory.rst``). It gets a pending
  row; the cause is not yet shown.
* rtl, tried again as a tool item, gives the same 601 registers.
* The slack and electrical items equal V13's, as the layout is the same.

Not run
=======

No route was run on E9's database, and no sign-off run has judged an
ECO layout. The clocks entry with ``write_enable`` listed and the IR
drop's cause are not yet checked. ``[[rebuilt]]`` was not in V14's
configuration; a separate ``--only rebuilt`` run on W2's build passed
10 of 10.
