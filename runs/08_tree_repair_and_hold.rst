..
   ----------------------------------------------------------------
   08_tree_repair_and_hold.rst: repair and hold after the P5 tree
   ----------------------------------------------------------------

============================================
Run H1: Repair and Hold after the P5 Tree
============================================

After the tree of run T2, the stages ``cts_repair`` (setup at SS) and
``hold`` (hold at FF, functional mode, then shift mode) ran on the P5
database with 8 threads, one corner a session, on placement wire
estimates.

Setup after the tree
====================

Setup repair at SS took 1,470 s and left four endpoints failing:

.. code-block:: text

      0* | ... | -213.384 |   -32532.4 |   -39041.1 |   1312 | u_window_map.u_register_gate.u_icg/ENA
   final | ... |  -37.110 |   -26384.2 |     -111.1 |      4 | u_rx_lane0.g_entry[0].word_q[199]/SI
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path at the start was the enable of the window registers' clock
gate, which the tree reaches about 150 ps before the registers that launch
the enable.

Hold in functional mode
=======================

The functional hold repair found 25,629 misses, all at SI pins, and did
not close them:

.. code-block:: text

   [INFO RSZ-0046] Found 25629 endpoints with hold violations.
       0 | ... | -117.493 | -375706.750 | u_posted_queue.head_data[2][72]/SI
   final | ... | -106.469 | -112500.500 | u_posted_queue.head_data[0][307]/SI
   [INFO RSZ-0032] Inserted 25184 hold buffers.

The timer checks SI in functional mode too. The chains were stitched by
location alone, so they hopped between the branches of different clock
gates, which the tree reaches up to 190 ps apart (run T2), and a hop from
an early branch into a late one misses hold by up to the difference. The
25,184 buffers took 4.1% of area and did not cure it. The stitch now keeps
the flops of each clock net together (commit 0121323); it has not been
placed yet.

Hold in shift mode
==================

The first shift-mode session stopped at its own check after the repair:

.. code-block:: text

   Error: hold.tcl, 31 unconstrained endpoints or unclocked registers
   Warning: There are 24102 unconstrained endpoints.
     cfg_be[0]$_DFFE_PP_/SI ...

With ``scan_en`` held at 1, every clock gate's SE pin is 1, and the timer
then passes no clock edge through the gate, so the 24,102 registers behind
the gates were untimed. The flow now lets ``scan_en`` go free in that
session; sign-off holds it at 1 and times gated registers itself.

With ``scan_en`` free, the next session also timed the functional D pins
on ``scan_ck`` across the domains, and stopped on the SE pins, which had
no input delay. The session now gives ``scan_en`` a tester input delay and
leaves hold at the D pins to the functional session (commit 02102b5).
Its repair then closed every chain hop it saw:

.. code-block:: text

   [INFO RSZ-0046] Found 6892 endpoints with hold violations.
   final | 0 | 18073 | 0 | +2.9% | 10.001 | 0.000 | u_tag_allocator.outstanding_q[1183]/SI
   [INFO RSZ-0032] Inserted 18073 hold buffers.

but its own check still stopped the stage:

.. code-block:: text

   Error: hold.tcl, 44 unconstrained endpoints or unclocked registers
   Warning: There are 4976 unconstrained endpoints.
     u_rx_lane0.capture_data_q[0]$_DFF_P_/SI ...

All 4,976 are SI pins of the RX lane domains. The chain into
``u_rx_lane0.capture_data_q[0]`` comes straight from the QN of an elastic
buffer entry, and the entry gates had ``test_mode`` on their SE pin, which
shift mode holds at 1, so the timer passed no clock to the entries. Every
other gate takes ``scan_en``, as the plan gives; the entry gates now do
too (commit 8a938fe). The stage was left failing on P5, so global routing
of P5 was not run.

Figures
=======

=============================== ================= ==================
Figure                          Value             Stage
=============================== ================= ==================
Setup WNS at SS (estimate)      -37.1 ps, 4 ends  cts_repair, 1,470 s
Hold WNS at FF, functional      -106.5 ps         hold, 618 s
Hold buffers, functional        25,184 (+4.1%)    hold
Hold WNS at FF, shift hops      +10.0 ps          hold (shift), 558 s
Hold buffers, shift             18,073 (+2.9%)    hold (shift)
=============================== ================= ==================

Not run: global and detailed routing, and every check after them.
