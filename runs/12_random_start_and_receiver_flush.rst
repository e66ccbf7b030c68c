..
   ----------------------------------------------------------------
   12_random_start_and_receiver_flush.rst: bench random starts
   ----------------------------------------------------------------

=================================================
Runs B1 and B2: Random Starts and Lane Flushes
=================================================

The review run of the bench failed from random register starts (run R6,
``11_route_memory_and_logic_checks.rst``). Run B1 found the cause in the
bench and, behind it, a fault in the flit receiver. Run B2 is the bench
with the new case and the fixed receiver. Both were RTL simulations in
Verilator with ``--x-initial unique`` and ``+verilator+rand+reset+2``.

Bench: the lanes a beat apart
=============================

The link model drove ``rx_ck0`` and ``rx_ck1`` low at time 0, and the
ports had no start value. A clock that started at 1 therefore fell at
time 0 and ran the lane's falling-edge process once more than the other
lane's, so the two lanes carried different beats of a flit. The lane
counts after time 0 match the failures exactly:

============= ============================ ===========
Seeds         Lane counts (lane 0, lane 1) Review run
============= ============================ ===========
2, 7, 10, 12  0, 0                         pass
1, 5, 8       1, 1                         pass
4, 9          0, 1                         pass
3, 6, 11      1, 0                         fail
============= ============================ ===========

Both clocks now start low where they are declared (commit 02c31af). The
review run then passes for seeds 1 to 12, and the twelve runs pass from
zeros and from seeds 1 to 3. The traces of seed 3 from zeros and from a
random start are then equal at every port after the reset, apart from
``rsp_*`` and ``cpl_grant_handle`` while their valid is low.

Flit receiver: both lanes flushed
=================================

With the lanes apart, the review run's RX lane 0 reset showed a real
fault. After a reset of one lane, the other lane still holds the flit start
of the lost flit. The receiver pairs flit starts that reach it within two
``lclk`` cycles, and on the timeout it flushed both lanes. When the lane
that was not reset trails by one cycle at the receiver, the leading lane
already holds the start of the next flit, and the flush dropped it. Its
partner on the trailing lane was then alone in turn, and so on for every
flit sent back to back; their completions were answered only by the
completion timeout. About 100 ps between the RX clocks across an
``lclk`` edge is enough, for example phases of 0.95 and 1.05 periods.

The receiver now flushes only the lane that holds the lone start
(finding R23 in the design review). The ``resets`` run has a new case
that resets each leading lane alone with the other 100 ps behind:

========================= ======================= ==========================================
Receiver                  Start                   ``resets`` run
========================= ======================= ==========================================
flushes both lanes        zeros, seeds 1 to 3     fail: read 018c got no final response
                                                  within 2000 cycles, at phases 0.95/1.05
flushes both lanes,       zeros                   fail at phases 2.05/1.95 (lane 1 reset)
lane 0 case left out
flushes the lone lane     zeros, seeds 1 to 3     pass
========================= ======================= ==========================================

The ``resets`` run grew from 18 to 20 us of simulated time (1.2 to 1.5 s),
and the twelve runs take 17.1 s together. The gate-level bench has not
been run on a netlist of this RTL, and the random-start runs of the other
eleven runs after the change were not repeated.

A mutant the bench missed
=========================

The change of the flit receiver changed the draw of mutants, and one of
the 30 survived (29 caught):

.. code-block:: text

   survivor 20 (all): rtl/reset_sync.sv:25: u_cpl_port_sync.async_rst_n
   inverted in 'test_mode ? async_rst_n : second_stage'

No run set ``test_mode``, so nothing checked the direct resets that the
interface specification gives for it. The ``resets`` run now ends with a
step in test mode (``scan_ck`` at 100 MHz, ``scan_en`` at 0): with every
reset pin low, the ready ports, ``rsp_valid``, ``cpl_grant_valid`` and TX
``ctrl[0]`` must be 0; after release, ``req_ready`` and ``cpl_hdr_ready``
must be 1 within three ``scan_ck`` edges; and a fall of ``lrst_n`` alone
must clear both ready ports before the next ``scan_ck`` edge. The run then
returns to functional mode and sends traffic again. With the mutant in
``u_cpl_port_sync`` alone the run fails with 9 checks (first:
``test mode, every reset pin released: req_ready 1, cpl_hdr_ready 0``),
and without it the run passes from zeros and from seeds 1 to 3. The twelve
runs take 18.1 s together. The specification gives no timing for the end
of a reset in test mode, so the step allows the functional three edges.
