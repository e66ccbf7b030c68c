..
   ----------------------------------------------------------------
   03_packer_depth.rst: logic depth after the bench fixes
   ----------------------------------------------------------------

=======================================
Run S2: Logic Depth on Ideal Wires
=======================================

Commit ba2e900 was synthesized (185,748 cells, 25,663 um2) and timed at SS
on ideal wires with the ``func`` constraints, to find which units had to be
restructured before another placement. OpenSTA reported a worst slack of
-211.7 ps and a total of -131.9 ns.

.. code-block:: text

   u_tlp_packer.release_seq[1]/D         961.38 1173.12 -211.74 (VIOLATED)
   pq_release_beats[1]/D                 961.38 1157.09 -195.71 (VIOLATED)
   u_tlp_packer.remaining[1][6]/D        961.63 1147.80 -186.17 (VIOLATED)
   u_tlp_packer.queue[0][72]/D           953.91 1137.48 -183.57 (VIOLATED)

On ideal wires 1,022 failing endpoints were in the packer, whose start
decision ran 28 cells from the grant to the release counters. The placed
run P1 had shown a wider spread (request path, arbiter, completion path),
so each unit was then restructured alone and timed standalone with
300 ps budgets on its ports, 30 ps uncertainty and a 5% late derate.

============================== ============ ============ =====================
Unit                           Before (ps)  After (ps)   Commit
============================== ============ ============ =====================
tlp_packer                     -306         +39          ffaa1b3
fabric_intake                  -247         +128         8d44ec0
issue_arbiter                  +137         +161         8d44ec0
cpl_slots (register ends)      +70          +211         8d44ec0
cpl_receiver and tag_allocator -192         +182         de9b203
flit_receiver                  -5           +187         de9b203
window_map                     -291         -291         not changed yet
============================== ============ ============ =====================

The standalone figures leave out wires, which took 100 to 300 ps in run P1,
so they show where the RTL stands and not the placed slack. The packer and
the window map are furthest from closure. Posted latency rose from 10 to 11
cycles (bench latency run), within the limit of 12, and throughput stayed at
18.46 cycles per four writes.

Run S3 synthesized commit ea65d3a, which holds all these changes, and timed
it the same way: 186,036 cells, a worst slack of -27.5 ps and a total of
-9.3 ns on ideal wires. Apart from the TX ports, which wait for the clock
tree, only 27 endpoints fail, all in the packer (``remaining`` and ``line``
registers, -27.5 to -20 ps).

Not run on these commits: placement with repair, which is the next run.
