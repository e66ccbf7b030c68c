..
   ----------------------------------------------------------------
   36_configuration_wait.rst: runs V23 to V25, S27, P24, R26, E16, E17, G19, G20
   ----------------------------------------------------------------

====================================================================================
Runs V23 to V25, S27, P24, R26, E16, E17, G19, G20: Configuration Wait and Rebuild
====================================================================================

Commit ac22a2b mends finding R27 of the design review, a fault of the
repair of R25, and commit 56b4c60 adds its bench step. V23 is that step
on the RTL before the mend, and V24 the bench, coverage and mutants on
the mended RTL. R26 rebuilds the layout from synthesis (S27) and
placement (P24), with changes to the flow that E15's results called
for: hold repaired again after the ECO stage's setup step, and a buffer
for the loads of a net that the resizer's slew repair leaves over the
limit (tried on E15's database as E17). Two more cut the run's time:
one pass of the detailed route before the ECO stage, and 14 threads for
the ECO stage's route. E16 is the last repair step (``make eco-fix``)
on E15, outside the flow, to see its route to the end. G19 and G20 are
``.ci/run`` with an empty HOME on clean clones of commits 8540244 and
4b684af, and V25 is the ``rtl`` check on R26's database before its
ECO route.

Completions behind a waiting configuration write (R27)
======================================================

With one NPH credit withheld, reads alternate at the request port with
configuration writes of ``TIMEOUT`` that keep its value. Once the
non-posted queue is full, a read waits in the intake for room in it,
and the configuration write behind it cannot execute, because the
intake executes one only when it is drained. Eight completions taken
at the neighbor port, with no posted TLP requested since reset, were
then held for as long as the credit was withheld.

R25's repair counted a configuration write in ``writes_pending`` from
its port handshake until it executed, so that a completion without RO
took its posted number after it. That made every such completion wait
for the configuration write itself, and through it for the read and
the non-posted credit, which no ordering rule asks for.

The intake now counts configuration writes apart
(``configs_pending``), and a completion without RO waits only for the
write packets taken before it. One that arrives while a configuration
write is pending is ordered as one without IDO: it waits for the newest
posted TLP taken before it, which covers any floor that the write
sets, and no Completer ID is matched against requester IDs that may
still change. The block specification's section 5.2 and the
interface's section 4.1 state the rule.

The new step ``cfgwait`` runs after ``idofloor`` in the ordering run,
in three cases: ``TIMEOUT`` rewrites, a ``WIN_ATTR`` rewrite of window
0 that keeps its value, and requester ID changes of window 7, which
the reads do not use. Each case requires the eight completions on the
TX lanes within 100 cycles of their headers while the credit is
withheld, and then returns the credit and checks one response for
every read.

============================ =============================== ============================
Step ``cfgwait``             RTL of 9bf2a73 (V23)            RTL of ac22a2b (V24)
============================ =============================== ============================
Completions sent in 100      0 of 8 in each case             8 of 8 in each case, the
cycles                                                       slowest 21 cycles after its
                                                             header
Bench                        17 of 18                        18 of 18
============================ =============================== ============================

V23's first failure:

.. code-block:: text

   BENCH FAIL cycle 8908: cfgwait, TIMEOUT rewrite: 8 of 8 completions
   without RO not sent within 100 cycles of their headers while a
   configuration write waits behind a read without credit (first tag
   200, no posted TLP)

V24, ``signoff run signoff/tully_tlp.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit 56b4c60:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  bench        18 of 18 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 890 s

Coverage is 99.88% of lines and 99.38% of branches, and the mutants
check caught 29 of 30 and 20 of 20, with the known survivor in
``rtl/flit_receiver.sv`` line 526. The ``idofloor`` cases of R25 pass
on the mended RTL.

E15's hold and slew misses
==========================

Sign-off run V21 found hold at FF 12.8 ps short at the PDAT2 macro's
``wd_in[71]``, and 6 pins over the slew limit at SS. The flow's own
extraction of E15's swap step database gives the same figures, so the
cause lies in the flow, not in a difference of extraction.

The data path of the hold miss kept its cells from the detailed route
to the final layout, ``pq_beat_data[327]`` to a hold buffer and an
inverter. Its flop also drives two setup-critical loads, and the ECO
stage's setup step buffered them, so the flop's QN net fell from 23.4
to 6.1 fF:

================================ ========== ========== =========
Timing of the path at FF         QN load    QN delay   Slack
================================ ========== ========== =========
R25's route (flow extraction)    23.4 fF    75.2 ps    +25.8 ps
E15's ECO route                  6.1 fF     44.4 ps    -12.8 ps
================================ ========== ========== =========

No step timed hold after the setup step. Two steps, ``late_func`` at FF
and ``late_shift`` at SS and FF, now repair hold with the ECO stage's
10 ps margin after it, and the route of every net starts from their
result.

The six slew pins are loads of one net, ``hfn_12233_0_0_net``, a leaf
of a buffer tree with 16 loads spread over 70 by 49 um and 40.6 fF of
wire. Its BUFx6f driver switches in 75.5 ps, and the far scan input
``u_tag_allocator.sweep_index_q[4]`` SI sees 348.0 ps against 320. On
R25's route that pin read 309.5 ps, inside the setup step's 10% slew
margin, yet neither that step's ``repair_design`` nor the fix step's
mended it, since the resizer sizes its buffering from estimated wires.
The setup step now gives the loads that are still over 85% of the limit
after ``repair_design`` a buffer of their own at their centre, one for
each net. E17 ran the new setup step on E15's ``hold_shift`` database
in a scratch folder at 4 threads:

.. code-block:: text

   [INFO RSZ-0038] Inserted 757 buffers in 447 nets.
   pins over the slew or capacitance limit after repair: 1
   nets split for slew: 209, loads moved: 1204
   repaired, changed nets unrouted: worst setup slack 3.2 ps, total 0.0 ps

The leaf's far scan input was among the loads moved, at 308.9 ps on the
extracted wire. The listed loads lay between 272.0 and 322.0 ps, half
of them under 278.8 ps, and the setup repair reached the same +3.2 ps
as without the split.

Layout rebuild (R26)
====================

R26 is ``make eco THREADS=8 ROUTE_THREADS=10`` from commit ac22a2b to
placement (P24), and from commit a44294b on. Its stages so far:

================ ========== ============ ============================================
Stage            Time (s)   Peak memory  Result
================ ========== ============ ============================================
Synthesis        570        1.2 GB       188,067 cells, 26,225.7 um2 (S27)
Floorplan        65         1.0 GB       core 234.85 x 304.56 um
Grid             59         1.0 GB
Placement        1,834      3.6 GB       setup -32.0 ps at ``tx1_data[141]``, ideal
                                         clocks (P24)
Clock trees      1,240      3.2 GB       ``lclk`` 270.6 to 317.2 ps at SS
Tree repair      894        2.7 GB       setup SS -67.6 to +0.2 ps
Hold, func       299        2.7 GB       11,484 buffers, FF -43.7 to +3.1 ps
Hold, shift      185        2.8 GB       2,571 buffers, FF -24.4 to +10.0 ps
Global route     941        4.8 GB       0 overflow, 2,363,534 um, setup +0.2 ps
================ ========== ============ ============================================

The placement's repair left 539 endpoints under 0 on ideal clocks, the
worst at the TX ports, where the tree stage's clocks decide. The
figures follow R25's closely (P23: -39.8 ps at the TX ports; global
route +0.3 ps, 2,405,851 um).

Route of the fix step on E15 (E16)
==================================

E16 ran the route of ``make eco-fix`` on E15's fix-step database (slew,
``func`` and ``shift`` steps of the previous record) in a scratch
folder at 4 threads, beside R26:

=========== ======================================================
Attempt     Result
=========== ======================================================
1           pin access of every instance, then DRT-1231 at
            ``u_rx_lane0.capture_data_q[227]`` SE, an untouched net
            (``scan_en_tree_0_1302_net``); 6,956 s with 35 minutes
            paused
2           58 nets to route; pin access 63 minutes, first pass 48
            minutes over the whole die, 262 violations; stopped in
            the second pass to free the machine for R26
=========== ======================================================

The router's passes walk every region of the die however few nets are
open, so a route of a few nets in the fix step costs about as much as
the ECO stage's route of every net. The fix step stays outside the
default flow, and the causes of E15's last hold and slew misses are
repaired in the ECO stage before its route instead.

R26 from the detailed route
---------------------------

The detailed route made its one pass in 4,304 s (peak 24.6 GB, 76,200
violations, pass 45 minutes beside E16), against 8,691 s for R25's
eight passes. The ECO stage's steps on it:

=============== ======== ==================================================
Step            Time     Result
=============== ======== ==================================================
``hold_func``   1,060 s  hold FF -20.0 ps (TNS -678.4) to +8.3 ps
``legs``        976 s    RX scan legs 5 of 7 and 7 of 9 buffers kept;
                         ``scan_ck`` +15.3/-18.5 and +17.2/-20.7 ps from
                         ``lclk`` at SS/FF
``hold_shift``  1,571 s  hold FF -50.7 to +10.0 ps
``setup``       stopped  setup SS -28.1 ps before; 666 slew buffers in 388
                         nets, no pin over the limit after them
``setup``       926 s    the same repair; 167 nets split for slew (852
                         loads); setup SS -28.1 to -0.4 ps (TNS -0.4 ps)
``late_func``   683 s    hold FF -55.2 ps (TNS -18,159.6 ps) to +10.0 ps;
                         845 nets to route again
``late_shift``  800 s    hold FF -63.2 ps (TNS -19,389.0 ps) to +10.0 ps;
                         604 nets to route again
=============== ======== ==================================================

The setup step's changed nets are timed on placement estimates in
``late_func``, which reads hold misses there as E5 did (-55.2 ps, where
``hold_func`` began at -20.0 ps on extracted wires), so its repair errs
on the side of more delay buffers. The ECO stage's route of every net
started at 14 threads when this record was written; its result, the
final layout and the sign-off run go into the next record.

The first setup step stopped in the slew split, whose report also lists
output ports (``scan_out[10]``), which ``get_pins`` does not find:

.. code-block:: text

   [WARNING STA-0363] pin 'scan_out[10]' not found.
   [ERROR STA-2200] get_property object is null.

The split now skips ports (commit c5f16c3). The change lies in
the setup step's own branch, so the databases of the three steps before
it were kept: the stamp was rewritten and their dates set after it by
hand, where make would have redone them with the same result. The
setup step then ran again.

ECO route of R26
----------------

The ECO stage's route of every net ran at 14 threads from the
``late_shift`` database (``make gds THREADS=8``, commit 4b684af). Pin
access took 13 minutes, and its violations after each pass were:

.. code-block:: text

   94291 18129 14366 2571 1428 1079 878 737 635 404 273 141 91 29 17
   12 12 12 11 10 8 8 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4
   4 4

Passes 28, 29, 36, 47 and 48 printed no count.

The first pass found 94,291 violations, against 77,539 on E15, with
the 1,449 nets of the two late hold steps and the 167 split nets
among the new wires. Passes 0 to 3 took 108 minutes, the router reached
8 violations after pass 20 (about three hours in), and 4 stayed from
pass 22 on, all of them M3 spacing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M3
   Metal Spacing        4

From then on the router alternated short passes over the guides with
its stubborn-tile passes, which grew from under 5 minutes to 33.6
minutes (pass 43, 3 h 6 min of CPU time) and 41.1 minutes (pass 46,
3 h 38 min). The router writes the locations of its violations only when it
ends, so their nets are not known. ``check_placement`` finds no
overlap or off-row cell in the ``late_shift`` database, so the route
started from a legal placement:

.. code-block:: text

   [INFO DRT-0195] Start 43rd stubborn tiles iteration.
   [INFO DRT-0267] cpu time = 03:05:34, elapsed time = 00:33:39, memory = 20663.64 (MB), peak = 26453.64 (MB)

The route was stopped in pass 53 after 5 hours 15 minutes, since its
remaining passes could not end in the time left for the run, and
nothing after it has run. No
database of the ECO route was written, so the swap step, the final layout, the hand-off and the
sign-off run of R26 are still to come. Its peak memory was 26.5 GB at
14 threads.

The ECO stage's route now stops after pass 40 (``ECO_ROUTE_END_ITER``,
commit 972b61c), where R26 would have reached its 4 violations
and spent about 3 hours 15 minutes, and prints the count left in its
report. A stop with violations left is then seen in the swap step's
database and in sign-off's routing and drc checks, with the report
naming their nets, where the unbounded route would have run past the
session.

The ``rtl`` check again (V25)
-----------------------------

V25 ran the ``rtl`` check alone with signoff 1.6d on R26's
``late_shift`` database, through a scratch copy of the configuration
whose ``odb`` named that database, beside the route at one job. It
reports the same count as on every stitched netlist before it:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2282 s
           fail registers: 601 of 42832 registers' next states differ from the RTL: u_fabric_intake.stored_total, rsp_id[0], rsp_id[10], rsp_id[11], rsp_id[12] and 596 more
           note: compared only with scan_en = 0, test_mode = 0

Its list of points holds 600 unmatched registers, 26 undecided, one
that differs and 21 found only in the netlist. The tool item in
``signoff/pending`` stays, with this run added.

Continuous integration (G20)
----------------------------

G20 is ``.ci/run`` with an empty HOME on a clean clone of commit
4b684af, beside the route. It passed in 2,575 s: bench 18 of 18,
coverage, mutants (2 of 2 items, with the known survivor in
``rtl/flit_receiver.sv`` line 526), the flow
through global placement with its checks, ``signoff run --early``, the
scan shift simulation and the four-state reset check. Commit 972b61c,
which follows it, changes only the ECO route, which CI does not run.
