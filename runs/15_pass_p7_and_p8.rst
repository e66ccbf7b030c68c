..
   ----------------------------------------------------------------
   15_pass_p7_and_p8.rst: runs P7, R7 and P8
   ----------------------------------------------------------------

==================================================
Runs P7, R7 and P8: The Pass Repeated, and Onward
==================================================

The databases of run P6 were lost with the machine that made them. Run P7
repeated the pass from synthesis to global routing from a clean build
folder, with the RTL of the freeze (8a938fe) and the flow of commit
cbb598c, at 8 threads as before. Run R7 is its detailed route. Run P8
starts the pass of the current RTL (commit 9bd619b, the flit receiver fix)
with the lclk trunk of run T5.

Run P7
======

Every stage gave the figures of run P6, to the last digit where the log
prints them, so the flow repeats exactly at a fixed thread count. Times
are longer, partly because other jobs shared the machine:

================ ======== ======== ============================================
Stage            P6       P7       Result, equal in both
================ ======== ======== ============================================
synthesis        388 s    440 s    184,122 cells, 25,726 um2
floorplan, grid  300 s    363 s    core 234.52 x 304.56 um
placement        2,905 s  2,901 s  repair ends at -70.6 ps
clock trees      211 s    208 s    920 leaf gates
setup repair     2,033 s  2,687 s  -304.8 ps to -39.4 ps, 86 endpoints
hold, func       343 s    382 s    -93.0 to -78.8 ps, 15,175 buffers
hold, shift      262 s    274 s    +10.0 ps, 5,077 buffers
global route     3,170 s  4,270 s  no overflow, 2,291,199 um, -39.4 ps
================ ======== ======== ============================================

While global routing ran, a report target was started in the same build
folder after the RTL change had been committed. Its stamp saw the new
RTL and it started the pass again from synthesis, overwriting the
synthesized netlist and the floorplan of P7 before it was stopped. The
later stages of P7 are intact and were run outside ``make`` from then on;
the new netlist became the start of run P8.

Run R7: detailed route
======================

The detailed route of the P7 database ran at 10 threads beside run P8's
stages. Pin access took 31 minutes and track assignment 2. The first
pass then grew as in run R6, to a peak of 46.5 GB on a machine of 47 GB
with swap added, and took 75 minutes:

.. code-block:: text

   Completing 100% with 57032 violations.
   elapsed time = 01:14:51, memory = 44316.52 (MB).
   [INFO DRT-0199]   Number of violations = 80724.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   3740      0    602      0    350      0     33
   Metal Spacing      831      0   1513      0   3644      0    798      0    149
   Short                0      1   5263    270   2861    205   1492    157    444
   eolKeepOut           0      0  24732      0   3056      0   2885      0    924
   Total wire length = 1860604 um.

Most of the first pass's violations are end-of-line keep-outs and shorts
on M2 and M3, where the cell pins crowd. The later passes exist to repair
them, but whether they converge here has not been seen. Up to 34 GB of swap was in use in the first pass, since run P8
took about 5 GB beside it. The second pass had started when this record
was written; the session's time ran out before the route could finish,
so there is no routed database, GDS or sign-off run from R7. The route
needs about two hours for its first pass alone on this machine, which
must be planned for: the route should run alone, from a session's start.

Run P8
======

The changed RTL synthesized to 184,347 cells (225 more than S6) and
27,523 um2 after scan replacement, so the core is one placement site
wider (234.58 x 304.56 um). Placement took 4,382 s beside the detailed
route, and its repair ended at -131.5 ps (u_cpl_receiver.pop_ready_q),
where P7's ended at -70.6 ps from a netlist that differs in a few gates
of the flit receiver; the path has not yet been read. The tree stage with
the trunk of run T5 made 1,354 leaf gates and 820 leaf buffers on this
placement, and the setup repair after it started from -314.0 ps at a leaf
gate's enable (3,776 endpoints, against 2,395 in P7).

The repair after the tree ended at -84.6 ps with 505 endpoints
(``u_tlp_packer.header[21]``), against -39.4 ps and 86 endpoints in P7,
so the pass of the current RTL with the new trunk starts 45 ps worse, from
a placement that was 61 ps worse. Which of the two causes how much has not
been separated.

Hold repair needed fewer buffers with the trunk: 11,568 in ``func`` (P7:
15,175) and 3,113 in ``shift`` (P7: 5,077). The functional session still
stopped short (RSZ-0064), at -52.6 ps on a scan input
(``u_tag_allocator.suspect_q[1716]/SI``) where P7 stopped at -78.8 ps on
the NPH1 write data; the shift session reached +10.0 ps. The global route
of P8 cleared its overflow with no overflow left on any layer, at
2,252,319 um of wire (P7: 2,291,199 um); its repair on the routed
estimate had not finished when this record was written.
