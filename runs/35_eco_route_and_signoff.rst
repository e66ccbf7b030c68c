..
   ----------------------------------------------------------------
   35_eco_route_and_signoff.rst: runs E15, F2, V20, V21, V22, W6
   ----------------------------------------------------------------

=====================================================================
Runs E15, F2, V20 to V22, W6: ECO Route, Final Layout and Sign-off
=====================================================================

E15 is the ECO stage on R25's route, the first layout of the RTL of
commit 9bf2a73 (findings R25 and R26), from its setup step to the
final layout. V21 is the sign-off run of that layout in both modes,
W6 its hand-off (views, lane report, pin order, integration figures and
the project's own reports), and F2 the swap step's stop on a database
with unrouted nets.

ECO stage (E15)
===============

The repair steps and the route of commit 31c3109 ran unchanged on R25's
route at 8 threads (the route at 10):

=============== ========= ============================================= ==================
Step            Time      Result                                        Nets routed again
=============== ========= ============================================= ==================
``hold_func``   620 s     hold FF -10.1 to +10.0 ps                     1,765
``legs``        917 s     RX scan legs                                  -
``hold_shift``  923 s     hold FF -52.8 to +10.0 ps                     -
``setup``       903 s     setup SS -45.5 to +3.2 ps; 757 slew buffers   1,596
route           11,212 s  8 passes, 0 violations, 25.0 GB, 0 antenna    every signal net
``eco_swap``    519 s     setup SS -24.0 to -0.7 ps (37 swaps)          none
=============== ========= ============================================= ==================

The route's violations after each pass:

.. code-block:: text

   77539 13934 10790 514 37 14 14 0

After the route, setup at SS was -24.0 ps at 73 endpoints (TNS -171.3
ps). The swap step's repair takes 27 cells to SLVT and 10 slew drivers
to SLVT, and leaves 6 pins over the slew limit at SS, the worst
``u_tag_allocator.sweep_index_q[4]`` SI at 348.0 ps against 320 ps.

A size change under routed wires
--------------------------------

The first run of the swap step (385 s at 8 threads) reached +3.7 ps,
but the resizer's ``vt_swap`` sequence had also sized one cell up:

.. code-block:: text

   [INFO RSZ-0051] Resized 28 instances: 1 up, 0 up match, 0 down, 27 VT

``_216483_`` went from AO21x1 in SLVT to AO21x2 in LVT, 54 nm wider,
and the step applied it to the routed database with ``swapMaster``,
where no wire follows a new outline or pin. The step now takes any
size change back to the cell's own size in SLVT, and refuses to apply
a swap that changes a cell's width. Run on the same route, it took the
change back and left the packer's ``window_low[1][429]`` at -0.7 ps:

.. code-block:: text

   size changes taken back: 1
   drivers swapped to SLVT for slew: 10, pins still over: 6
   after the swaps: setup SS -0.7 ps, total -0.7 ps
   swaps applied: 37, signal nets without wires: 0

The final layout E15 is built from this second result, at 2 threads
(final 168 s).

Swap step on unrouted nets (F2)
===============================

The swap step's stop on signal nets without wires had only been seen to
pass. Given the setup step's database, whose changed nets are not yet
routed, in place of the ECO route, with an empty swap list, it stopped:

.. code-block:: text

   Error: eco_swap.tcl, 49 3727 signal nets without wires after 0 swaps

Sign-off run stopped (V20)
==========================

V20, ``signoff run signoff/tully_tlp.toml --record -j 12`` on the first
final layout, was stopped after 25 minutes. The edit of the swap step
changed its stamp while the run was going, and the next ``make`` target
of the hand-off rebuilt the swap step and the final database under it.
Its results of the RTL alone stand:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  bench        18 of 18 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 608 s

Its mutants check found the known survivor in ``rtl/flit_receiver.sv``
line 526 again. Every result that reads the layout was discarded.

Sign-off of E15 (V21)
=====================

V21 is ``signoff run signoff/tully_tlp.toml --record -j 12 --only``
with every check but bench, coverage and mutants, which V20 had passed
on the same RTL, from 18:46 on E15's final layout with the views of
W6 in ``handoff/``. When this record was written, about two hours in,
it had reported:

.. code-block:: text

   PASS  lock, rebuilt (10 of 10), size, design, structure (7 of 7),
         equiv (6 of 6), lvs (7 of 7), drc (3 of 3), gatesim (24 of 24),
         crossings (10 of 10), placement (4 of 4), parasitics,
         corners (11 of 11), grid (7 of 7), power (6 of 6)
   OPEN  rtl          5 of 6, 601 of 42,829 registers (tool item)
   OPEN  slack        45 of 48 items passed, 6312 s
           fail setup/func/SS: -0.000691 ns, u_posted_queue.beat_fill_seq[0]$_SDFF_PN0_/QN
           to u_tlp_packer.window_low[1][429]$_DFF_P_/D; 1 of 87523 endpoints miss
           fail hold/func/FF: -0.012794 ns, pq_beat_data[327]$_DFF_P_/QN to
           u_posted_queue.g_pdat[2].u_pdat.u_macro/wd_in[71]; 11 of 87508 endpoints miss
           fail hold/shift/FF: -0.012794 ns, the same path; 12 of 87520 endpoints miss
   OPEN  electrical

Its timing session at SS in ``func`` lists 6 pins over the slew limit,
the worst ``u_tag_allocator.sweep_index_q[4]`` SI at 348.0 ps against
320 ps, the same pins that the swap step left. Its constraint audit
(sdc, constrained, exceptions), clocks, routing, macros, ir, goals and
record had not reported. The pending rows of slack, electrical and rtl
now give these figures; the run judged the rows of E13.

* lvs passes on E15: the swap step's 37 swaps left no net open, and the
  lvs failure of E13 is not repeated.
* Setup misses only at the path of the size change that the swap step
  took back. Hold at FF misses at 11 endpoints in ``func``, several of
  them the PDAT2 macro's data inputs. The ECO stage's hold repair had
  left +10.0 ps in both modes before the route of every net, which took
  up to 22.8 ps from them.

Last repair on E15, outside the flow
------------------------------------

The fix step (``flow/eco_fix.tcl``) ran on E15's swap result in a
scratch folder, at 3 threads, beside V21:

=========== ======== =============================================
Step        Time     Result
=========== ======== =============================================
``slew``    879 s    6 pins over; 10 buffers in 9 nets; 6 left
``func``    707 s    hold FF -20.7 ps (TNS -81.3) to +3.4 ps, 23 buffers
``shift``   709 s    hold FF -5.6 to +3.0 ps, 4 buffers
``route``   -        still in pin access when it was stopped
=========== ======== =============================================

The slew repair did not mend the 6 pins this time, where it mended 4 on
E13. The step's own FF timing reads the ``func`` hold miss 7.9 ps worse
than sign-off.

Hand-off of E15 (W6)
====================

The hand-off targets ran on E15's final layout at commit b1d32f0, beside
V21, each at one or two threads. Every one passed:

=================== =========================================================
Report              Result on E15
=================== =========================================================
Views               layout 477 s, each of the six models 477 to 608 s
Lane report         TX setup slack at least 13.2 ps, hold 40.1 ps, spread at
                    most 55.0 ps at SS; RX insertion at most 136.1 ps, skew
                    at most 6.8 ps at SS (79.1 and 7.5 ps at FF)
Pin order           1,064 east pins in the interface's order
Clock report        ``lclk`` 252.7 to 317.6 ps, skew 64.9 ps at SS; 167.4 to
                    223.8 ps, skew 56.4 ps at FF
Scan clock report   RX domains' ``scan_ck`` 12.8 and 20.1 ps late at SS,
                    18.3 and 20.5 ps early at FF (30 ps allowed)
Design report       SLVT 1.89% (4,088 of 216,459 cells), no SE pin off
                    ``scan_en``, die 239.17 x 313.20 um, 56.65% at floorplan
Scan shift          16 chains of 1,379 to 3,072 flops shifted through
Four-state check    11 outputs sampled 100 times over 50 cycles, none unknown
=================== =========================================================

The lane figures equal those of the first final layout, whose lane
cells were the same. V22, ``signoff run --only power,ir --out
build/signoff/v22 -j 2`` on E15, passed both checks and gave the
integration notes' figures (``make integration-figures``):

.. code-block:: text

   PASS  power        6 of 6 items passed, 2509 s
   PASS  ir           2 of 2 items passed, 2932 s
   figures: power_mw=162.31

The static drop is 2.00% on VDD (14.0 mV) and 1.89% on VSS (13.2 mV),
the worst beside the ``lclk`` trunk buffers, against 2.5%. The ``lclk``
mean arrival in the models and in the integrator's constraints is 249.5
ps at SS, 198.8 at TT and 173.2 at FF.

Not run
=======

Bench, coverage and mutants in V21 (V20 passed them on the same RTL);
V21's checks that had not reported (see above); a sign-off
run of the fix step's result; ``.ci/run`` on a clean clone (the
commits since G18 change only ``flow/eco_swap.tcl``, which it does not
run, the hand-off views and documents, and the machine was busy with
V21).
