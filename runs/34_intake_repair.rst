..
   ----------------------------------------------------------------
   34_intake_repair.rst: runs S26, P23, R25, G18
   ----------------------------------------------------------------

==============================================================
Runs S26, P23, R25, G18: Intake Repair and Layout Rebuild
==============================================================

Commit 9bf2a73 mends two faults of the RTL, findings R25 and R26 of the
design review, and adds a bench step for each. Run R25 rebuilds the
layout of that RTL from synthesis (S26) and placement (P23) with the
flow of commit 31c3109, which is that of the previous layouts. G18 is
``.ci/run`` with an empty HOME on a clean clone whose tree is that of
commit 31c3109.

Completions behind a requester ID change (R25)
==============================================

A 4-beat write of 64 one-DW TLPs waits for posted credit, and a
configuration write in the next cycle changes window 4's requester ID
from 0x0E0E to 0x0F0F. An IDO completion taken 7 cycles later left on
the TX lanes within a few cycles, ahead of all 64 TLPs. The intake
executes a configuration write only when it is drained, and clears the
posted distances then. The completion slots took a completion's posted
distance at arrival, or once the write packets pending at arrival were
numbered, and matched its Completer ID against the requester IDs of
that moment. A configuration write still waiting in the request
register was not counted, so the completion took the distance from
before the change.

The intake now counts a configuration write as pending from its port
handshake until it executes (``writes_pending``, ``write_settled``), so
that a completion without RO takes its number after it. A waiting
completion keeps only its IDO bit, and its Completer ID is matched
against the windows when it takes its number, from the slot's header.
Matching at arrival had a second fault: an IDO completion with the new
ID, taken while the packet ahead of a write of that ID was still being
split, was matched against the old IDs and passed that write.

The bench's new step ``idofloor`` (run after ``ordering``) covers the
case with 2, 3 and 4 beats, delays of 1 to 14 cycles, Cpl and CplD,
Completer IDs 0x7777 and 0x0F0F, and a write of the new ID taken 16,
30, 50, 56 and 88 cycles before the completion. The reference model
counted a posted TLP as older only when it was taken 16 cycles before a
completion, which hid the fault; it now counts every earlier cycle, as
the interface specification's section 4.1 states.

One-beat packets at one every three cycles (R26)
================================================

600 back-to-back 64-byte reads with every credit infinite were taken one
every three cycles. A one-beat packet held the forward register and the
packet context from its window compare through the window select, the
translated page register and its split or hand-off. The window map now
adds the translation to the packet's page in its select cycle, so the
context is free after two cycles. The new step ``readrate`` (run after
``reads2048``) measures reads 100 to 600 with the completions held back.

The bench holds at most 12 runs, so each new step runs in the same
simulation as an existing one, after a reset of the block and the bench's
models (``+test=ordering,idofloor``).

================================== ================ ================
Figure                             Before (84b5350)  After (9bf2a73)
================================== ================ ================
``idofloor`` failed checks         53               0
``read64_cycles_per_read``         3.000            2.000
``posted_latency_cycles``          12               11
``cycles_per_four_writes``         18.46            18.46
``completion_latency_cycles``      10               10
================================== ================ ================

"Before" is the RTL of commit 84b5350 with the new bench. The posted
latency now counts the handshake cycle as cycle 0, as the block
specification's section 3.1 does; the bench had printed one less. A
one-beat write's header is at the pins in cycle 11, and a write of two to
four beats in cycle 10 after its last beat.

Layout rebuild (R25)
====================

================ ========== ============ =========================================
Stage            Time (s)   Peak memory  Result
================ ========== ============ =========================================
Synthesis        575        1.2 GB       187,745 cells, 26,206.5 um2 (S26)
Floorplan        55         1.0 GB       core 234.85 x 304.56 um, 52.3% before scan
Grid             60         1.0 GB
Placement        1,957      3.5 GB       setup -39.8 ps at TX ports, -22.9 ps at a register
Clock trees      1,107      3.1 GB
Tree repair      731        2.6 GB       setup SS -101.6 to +0.1 ps
Hold, func       267        2.7 GB       11,688 buffers, FF -57.6 to -6.9 ps
Hold, shift      210        2.8 GB       6,815 buffers, +10.0 ps
Global route     945        4.8 GB       0 overflow, 2,405,851 um, setup +0.3 ps
Detailed route   8,691      25.4 GB      8 passes to 0 violations, 0 antenna
================ ========== ============ =========================================

The size check on S26's netlist counts 169,766 cells, buffers and ties
aside, against its bar of 340,000 (S24: 187,531 cells in all). The
placement's worst register path is ``cpl_hdr_valid`` to
``u_cpl_slots.occupancy`` (-22.9 ps on ideal clocks); the window map's
select and add is not among the worst paths. The hold stage left
``u_np_queue.u_nph1.u_macro/wd_in[32]`` at -6.9 ps (RSZ-0064), as it
left SRAM inputs before (H8: -5.4 ps).

The route's violations after each pass, at 10 threads (R24: 76,208 to 0
in 8 passes, 4,233 s, 24.7 GB on the machine of the last session):

.. code-block:: text

   75741 12612 10572 458 22 6 6 0

The first three passes took about 30 minutes each on this machine, which
also took 1,957 s for the placement.

Checks
======

G18 passed in 2,018 s beside R25's route: lock, design, bench (18 of
18), coverage (99.88% of lines, 99.38% of branches), mutants (29 of 30
and 20 of 20, the known survivor in ``rtl/flit_receiver.sv``), the flow
to global placement with its checks, the early sign-off run, the scan
shift simulation (16 chains of 1,379 to 3,072 flops) and the four-state
reset check.

ECO stage (E15)
===============

The ECO stage's steps of commit 31c3109 ran on R25's route; its setup
step was still running when this record was written.

=============== ======== ==============================================
Step            Time     Result
=============== ======== ==============================================
``hold_func``   620 s    hold FF -10.1 ps (1,027 endpoints) to +10.0 ps
``legs``        917 s    RX scan legs: 5 of 7 and 7 of 9 buffers kept
``hold_shift``  923 s    hold FF -52.8 to +10.0 ps
=============== ======== ==============================================

The leg step put the RX domains' ``scan_ck`` arrival at +11.3 and +15.5
ps from lclk's mean at SS (-16.5 and -20.4 ps at FF), within 30 ps.

Not run: the ECO setup step to its end, the ECO route, the swaps, the
final layout, the hand-off views, the lane
report, the pin order, the integration figures and a sign-off run of the
new layout.
