..
   ----------------------------------------------------------------
   37_supply_via_violations.rst: runs S28, P25, R27, G21, V26
   ----------------------------------------------------------------

================================================================================
Runs S28, P25, R27, G21, V26: Rebuild and the Violations beside Supply Vias
================================================================================

R26's databases were lost with the machine that held them, so R27
builds the layout of commit ac22a2b's RTL again from synthesis
(``make gds THREADS=12 ROUTE_THREADS=14``), with the flow of commit
064175a to the ECO stage's ``late_shift`` step and, for the ECO route,
the route script of commit 18ecbd9 with the end pass of commit ff88cd4. The ECO route now writes its
violations every 5 passes, which showed what R26's last 4 violations
were. R27 has no final layout: the route of the nets at those
violations, tried after the ECO route in the same session, made
hundreds of new ones and was stopped, so no database of the ECO route
was written.

Rebuild (S28, P25, R27)
=======================

Every stage up to the ECO stage's route gave R26's figures exactly,
although placement ran at 12 threads (R26: 8) and the detailed route at
14 (R26: 10). The machine ran nothing else, and the stages took about
half of R26's times.

================ ========== ============ ==========================================
Stage            Time (s)   Peak memory  Result
================ ========== ============ ==========================================
Synthesis        315        1.1 GB       188,067 cells, 26,225.7 um2 (S28)
Floorplan        32         1.0 GB
Grid             41         1.0 GB
Placement        1,163      3.6 GB       setup -32.0 ps at ``tx1_data[141]``, 539
                                         endpoints under 0, ideal clocks (P25)
Clock trees      594        3.2 GB
Tree repair      622        2.7 GB       setup SS +0.2 ps
Hold, func       171        2.8 GB       11,484 buffers
Hold, shift      104        2.8 GB       2,571 buffers
Global route     608        4.9 GB       0 overflow, 2,363,534 um
Detailed route   1,751      25.2 GB      one pass, 76,200 violations
``hold_func``    549        6.0 GB       hold FF -20.0 to +8.3 ps
``legs``         417        7.6 GB       ``scan_ck`` +15.3/-18.5 and +17.2/-20.7
                                         ps from ``lclk`` at SS/FF
``hold_shift``   979        8.1 GB       hold FF -50.7 to +10.0 ps
``setup``        429        6.2 GB       setup SS -28.1 to -0.4 ps, 167 nets split
                                         for slew
``late_func``    269        6.0 GB       hold FF -55.2 to +10.0 ps
``late_shift``   440        7.9 GB       hold FF -63.2 to +10.0 ps
================ ========== ============ ==========================================

ECO route
=========

The ECO route of every net ran at 14 threads to pass 24
(``ECO_ROUTE_END_ITER``). Pin access took 7 minutes and the 25 passes
about 89, and its violations after each pass were R26's:

.. code-block:: text

   94291 18129 14366 2571 1428 1079 878 737 635 404 273 141 91 29 17
   12 12 12 11 10 8 8 4 4 4

The report after pass 20 holds 8 violations and the final one 4. Every
one of them is M3 spacing between a signal wire and the M3 pad of a
supply via stack, which joins an M2 rail to an M5 strap, in the
north-east corner under the completer data pins (x 207.6 to 229.5 um, y
295.6 to 304.3 um). The last 4:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VDD net:net27889
           bbox = (229.4970, 299.4130) - (229.5000, 299.4470) on Layer M3
   violation type: Metal Spacing
           srcs: net:VDD net:net27889
           bbox = (229.4970, 298.8730) - (229.5000, 298.9070) on Layer M3
   violation type: Metal Spacing
           srcs: net:_067357_ net:VSS
           bbox = (229.3050, 298.6030) - (229.3200, 298.6370) on Layer M3
   violation type: Metal Spacing
           srcs: net:_067357_ net:VSS
           bbox = (229.3050, 299.1430) - (229.3200, 299.1770) on Layer M3

Each stack has a pad of 90 x 34 nm on M3 and the vias V2 to V4 at each
crossing of a rail with a strap. The wires of ``net27889`` and
``_067357_`` pass 3 and 15 nm from the pads' edges, and the router's
later passes found no other way through the corner.

Route of the nets at the violations
-----------------------------------

Commit 18ecbd9 routed again, in the same session, the 279 nets with a
pin within 2 um of a violation left, with the wires of every other net
kept and their guides cleared. That route made things worse, and it
was stopped after its tenth pass, before the session wrote a database:

.. code-block:: text

   2598 936 761 573 548 521 463 449 449 442

The 279 nets, some of them long, had to be routed among the kept wires
of every other net, as in run E7, whose route of the ECO stage's changed
nets alone left 62 violations after 55 passes. Commit eaefc50 takes
this route out.

Supply via stacks (new step)
----------------------------

A new step after the route, ``6_eco_vias`` (``flow/eco_vias.tcl``,
commit 73059fc), reads the router's markers from the database and
removes the small supply shapes of the via stack beside each one, the
pad, its vias and their enclosures. The rail keeps its stacks at the
neighbouring straps, so no supply shape is left unconnected. The step
then checks the changed places with the router's checker, and stops
on more than 100 markers.

It was tried on the one-pass route's database, with its markers on M3
at the strap pair at x 207.6 to 207.9 um: 16 stacks were removed for
24 markers, and the M3 markers beside them were gone in the check that
followed. The same database with all 118 markers of the corner stops
the step. With the 4 markers of R27's last report put in place of its
own, the step ran whole:

.. code-block:: text

   router violations in the database: 4
   VDD stack removed at (229.392, 299.407) for a violation on M3
   VDD stack removed at (229.392, 298.867) for a violation on M3
   VSS stack removed at (229.200, 298.597) for a violation on M3
   VSS stack removed at (229.200, 299.137) for a violation on M3
   supply shapes removed: 16; violations without a supply stack beside them: 0
   violations at the changed places after the change: 0

``check_power_grid`` then finds every shape of VDD and VSS connected.

What did not run
================

The ECO route has to run again from the ``late_shift`` database (about
1 hour 40 minutes at 14 threads). The supply via step, the swap step, the final layout, the
hand-off, the lane report and the sign-off run of R27 have not run, so
the step is not yet seen on the route that it is for, and its effect
on the static drop is not measured.

Continuous integration (G21)
============================

G21 is ``.ci/run`` with an empty HOME on a clean clone of commit
2c16c5f. It passed in 1,163 s: bench 18 of 18, coverage, mutants (2 of
2 items), the flow through global placement with its checks, the early
sign-off run, the scan shift simulation and the four-state reset check.

The ``rtl`` check again (V26)
=============================

V26 ran the ``rtl`` check alone with signoff 1.6d on R27's
``late_shift`` database, through a scratch copy of the configuration
whose ``odb`` named that database. It reports what V25 did on R26's:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1229 s
           fail registers: 601 of 42832 registers' next states differ from the RTL: u_fabric_intake.stored_total, rsp_id[0], rsp_id[10], rsp_id[11], rsp_id[12] and 596 more
           note: compared only with scan_en = 0, test_mode = 0

The tool item in ``signoff/pending`` stays, with this run added.
