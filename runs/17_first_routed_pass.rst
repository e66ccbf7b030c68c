..
   ----------------------------------------------------------------
   17_first_routed_pass.rst: runs S10 to R12 and sign-off run V1
   ----------------------------------------------------------------

=====================================================
Runs S10 to R12 and V1: The First Routed Pass
=====================================================

The machine was replaced again and the build folder was lost, so the pass
of the frozen RTL with its two later changes (commit 89d08d7) started from
a clean folder at 8 threads, with the flow of commit 4d8121e. The
detailed route (commit ad71240, whose stamp holds the pass count) ran
alone at 10 threads, stopped after its early passes to
leave time for the sign-off run, and the layout was filled, streamed to
GDS and put through one full ``signoff run`` in both modes.

Stages to global route
======================

Every stage before the detailed route gave the figures of runs S9, P10,
T7, H4 and R10 to the last printed digit, so the flow still repeats
exactly at a fixed thread count. The machine was quicker than the last:

=============== ========== ======== ================================================
Stage           Run        Time     Result
=============== ========== ======== ================================================
synthesis       S10        212 s    184,360 cells, 25,752 um2
floorplan, grid S10        191 s    3,206 rows, 6,060 endcaps, 3,428 taps
placement       P12        2,136 s  repair ends at -89.7 ps, 1,515 endpoints
clock trees     T8         321 s    lclk 284.4 to 335.1 ps at SS, placement estimate
setup repair    H5         1,936 s  -168.0 to -99.1 ps, 215 endpoints
hold, func      H5         182 s    -33.0 ps after 10,656 buffers (RSZ-0064)
hold, shift     H5         128 s    +10.0 ps after 2,128 buffers
global route    R11        4,057 s  no overflow, 2,248,456 um; repair -154.2 to -96.3 ps
=============== ========== ======== ================================================

The global route (run R11) used 50.4% of M2, 55.2% of M3 and at most
38.7% of the layers above, with no overflow on any layer. The trunk
sizing gave 295.1 to 352.1 ps at SS, as in run R10. The repair on the
routed estimate ended with 745 failing endpoints:

.. code-block:: text

       0* | ... |  -154.193 |   -32850.6 |   -84851.9 |   2741 | u_tag_allocator.release_q$_SDFF_PN0_/D
    final | ... |   -96.260 |   -25450.0 |   -13896.1 |    745 | u_tlp_packer.header\[22\]$_SDFFCE_PP0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Run R12: detailed route
=======================

The route ran at 10 threads with ``ROUTE_END_ITER=1``, which OpenROAD
takes as the last pass counted from 0, so it made two passes where one
was meant. Pin access took 11 minutes (31 in run R7, which shared its
machine). The first pass took 39.6 minutes at a peak of 47.8 GB with 12
GB of swap in use, and left fewer violations than run R7's first pass;
the second took 54.6 minutes and removed six in seven of them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 69844.     (first pass)
   [INFO DRT-0199]   Number of violations = 10325.     (second pass)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      3      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    213      0     54      0      9      0     14
   EOL                  0    763      0    124      0     76      0      7      0      4      0
   Metal Spacing      447    179      0   1474      0    105      0     10      0     66      0
   Recheck             15    821      0    632      0     85      0      2      0      0      0
   Short                0    320      1    239      0     96      0      1      0      4      0
   eolKeepOut           0   3705      0    469      0    351      0     27      0      9      0
   Total wire length = 1823315 um.

The stage took 6,552 s in all, and the antenna check found no violation.
The route was stopped there by setting, not because it had stopped
improving. How many more passes a clean route needs, and how long they
take, has not been seen. The final stage placed 225,761
fillers and decaps and renamed 4,657 nets apart from instances of the
same name (93 s), and the GDS was streamed in 27 s.

Sign-off run V1
===============

``make signoff ROUTE_END_ITER=1 SIGNOFF_FLAGS="--record -j 10"`` ran
the sign-off command on the final database and GDS of R12, in both
modes at SS, TT and FF, to be followed by the project's own checks. The
run did not finish. After 5,298 s it had judged the 21 checks below;
the constraint audit of ``shift`` at SS then went through the ports one
at a time (576 of 2,962 ports in its first 20 minutes), with the
routing check still queued, and the session's time ran out. The run was
stopped there, so it printed no verdict, wrote no ``report.json`` and
recorded nothing in ``runs/signoff.csv``; sdc, constrained, exceptions,
clocks, routing, levels, goals and faults were not judged. The project's
clock and design reports, the scan shift simulation and the four-state
check were run outside ``make`` on the same database (below). Every
miss that the run printed has a row in ``signoff/pending``:

============ ============ ==============================================
Check        Result       Figure
============ ============ ==============================================
lock         PASS         2 of 2
size         OPEN         1.6679e5 cells, ceiling 150,000
structure    PASS         7 of 7
bench        PASS         18 of 18
placement    PASS         4 of 4
design       PASS         14 of 14
coverage     PASS         3 of 3
grid         PASS         7 of 7
equiv        PASS         6 of 6, scan_en and test_mode at 0
mutants      PASS         2 of 2
crossings    FAIL         9 of 10, a chain tail feeds a synchronizer
lvs          FAIL         6 of 7, 321 shorts
gatesim      PASS         24 of 24 runs; a stale pending row failed
drc          FAIL         3 of 16 rules on 154 of 768 windows
power        PASS         6 of 6, estimate
rtl          FAIL         3 of 6, 4,739 registers differ
ir           PASS         VDD 1.60%, VSS 1.89%, estimate
electrical   FAIL         2 of 13, 650 slew pins at SS
parasitics   PASS         3 of 3
slack        FAIL         38 of 48
corners      PASS         11 of 11
macros       PASS         15 of 15
antenna      N/A          the kit has no antenna rules
============ ============ ==============================================

The worst setup path on extracted parasitics is the packer's header
select, as on every estimate since run P10:

.. code-block:: text

   fail setup/func/SS: -0.096007 ns (at least 0),
     u_tlp_packer.option_queued[1]$_SDFF_PN0_/QN to u_tlp_packer.header[89]$_DFFE_PP_/D;
     1201 of 86209 endpoints miss, by 24.62 ns in all

The hold misses in ``shift`` are new. In the functional mode the path
from each RX lane's Gray write pointer to its synchronizer's first stage
is a crossing, cut by the constraints. In ``shift`` both flops hang on
``scan_ck`` through two different trees, and the first stage, which is
kept out of the chains, is timed as an ordinary capture:

.. code-block:: text

   fail hold/shift/SS: -0.16984 ns (at least 0),
     u_rx_lane1.g_pointer_sync[0].u_sync.async_in$_SDFFE_PN0P_/QN to
     u_rx_lane1.g_pointer_sync[0].u_sync.first_stage$_DFF_P_/D;
     577 of 86206 endpoints miss, by 10.19 ns in all

What such a flop captures during shift reaches no chain, but a false path
needs a written reason and a check that the captured value never reaches
a scan flop's SI or an output in ``shift``; neither has been written, so
the miss stands.

The crossings check found the tail of RX chain 14 on the same Gray
pointer flop. In ``func`` it then drives ``scan_out[14]`` beside the
synchronizer, which the locked synchronizer entry does not allow:

.. code-block:: text

   fail synchroniser/u_rx_lane0.g_pointer_sync[*].u_sync.async_in:
     u_rx_lane1.g_pointer_sync[0].u_sync.async_in reaches scan_out[14], which is no flip-flop

The stitch keeps the synchronizer first stages off the chain ends, but
not the flops that feed them; it should keep both off.

The rtl check compares the final netlist with the RTL and fails on
4,739 of 41,872 registers, one output (``req_ready``) and four PHDR write
data inputs, with 550 registers of the RTL and 322 of the netlist left
without a partner (``u_tlp_packer.short_place`` among the former). The
equiv check of the same netlist against the synthesized one passes, and
the gate-level bench passes on both netlists from three random starts
and all ones, so a fault of the netlist would have to escape every bench
run. The unmatched registers point at the register matching, but this
has not been diagnosed.

The clock report on the routed database, with parasitics extracted in
a session of each corner, gives:

================================ =================== ================== ==========
Figure                           SS                  FF                 Target
================================ =================== ================== ==========
TX lane 0, lag and lead          20.5, 44.1          0.5, 40.7          70, 90
TX lane 1, lag and lead          19.3, 51.9          1.1, 46.9          70, 90
RX lane 0 insertion, skew        160.0, 6.6          88.0, 6.8          200, 50
RX lane 1 insertion, skew        147.7, 5.8          83.2, 6.3          200, 50
lclk insertion, skew             420.6, 106.2        309.0, 81.6        350, 80
================================ =================== ================== ==========

The lclk tree is 68.5 ps slower at SS than the global route estimate of
R11 (352.1 ps), and its latest sinks are the completion receiver's
``delay_data_q`` and ``cont_rotated_q`` registers. The design report gives
an SLVT share of 2.27% of 205,034 cells and the floorplan's 56.08% and
1.311.

The four-state reset check on the final netlist passed (11 outputs
sampled 100 times over 50 cycles, none unknown). The scan shift simulation passed through all 16 chains
of the final database (1,378 to 3,038 flops, 284 s in Icarus).

Not run in this pass: the repair stage on the routed database
(``make eco``), the rest of the detailed route, and a second sign-off
run with the pending rows in place.
