..
   ----------------------------------------------------------------
   27_pass_r15_to_r17.rst: runs T17, H7, R15, R16, T18 and R17
   ----------------------------------------------------------------

====================================================
Runs T17 to R17: The Pass of P21 and the New Trees
====================================================

These runs took the placement of run P21 (netlist of run S14, flow of
commit 0175c8f with the grid's cut pitches of commits 8605082 and
3adff40) on with two trees: the former tree stage of commit 0175c8f
(T17, H7, R15, then the detailed route R16 at 8 threads), and the tree
stage of the trunk and hold-cause branches as merged in commit 21432e6
(T18 and R17, 4 threads, without the hold stage). The RTL of the
packer's cones (commit 53c81ed) came later and is not in these runs.

Global route
============

The table gives the figures at SS on the global route estimate, and the
lclk tree from the project's clock report on R17's database.

=================================== ==================== ====================
Figure                              R15 (former tree)    R17 (new tree)
=================================== ==================== ====================
Setup after the tree's repair       -290.1 ps            -251.7 ps
Setup after global route repair     -191.3 ps, 1,984     -210.5 ps, 1,177
Overflow, wire length               0, 2,376,811 um      0, 2,307,741 um
lclk at SS                          318.7 to 411.5 ps    263.6 to 362.1 ps
lclk skew at SS / FF                92.8 ps / -          98.6 ps / 81.6 ps
RX capture insertion, skew at SS    -                    140.8 ps, 6.6 ps
Hold stage, func / shift            10,965 / 11,610      not run
=================================== ==================== ====================

R15's lclk figure is the global route stage's own line before its
trunk sizing. Setup is worst at ``cpl_buffer_release`` and at the
packer's ``remaining`` in both: the depth of the packer's cones (run
P21, ``runs/24_placement_spread.rst``), not the tree. R15's functional
hold repair left -35.3 ps at the PHDR macro's ``wd_in[0]``
(RSZ-0064). On R17 every TX window and RX capture figure passes at SS
and FF, and the lclk tree misses 350 ps by 12.1 ps and 80 ps of skew
by 18.6 ps at SS and 1.6 ps at FF; the latest registers are the
completion slots' ``slot_header``. Before repair on T18, 5,073
endpoints missed hold at FF, 389 of them SRAM inputs (the taps stand
at most one level above the lowest, commit 21432e6) and 2,068 the RX
storage words.

Detailed route memory
=====================

Run R16 is ``make route ROUTE_THREADS=8`` on R15, the first route with
the sparse V1 cuts. Its first pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 73616.
   [INFO DRT-0267] cpu time = 03:30:31, elapsed time = 00:28:21, memory = 41277.33 (MB), peak = 43839.63 (MB)

The peak fell from 47.8 GB (R12) to 43.8 GB, still over the aim of
40 GB. Of the first pass's violations, 49,956 lie on M2 (26,301
end-of-line keep-outs, 11,808 rechecks and 4,624 shorts), where the
M2 rails over every row take a track beside the cells' pins. The second
pass held 40.1 GB and 55,067 violations at 30% of its workers, and the
route was stopped there to free the machine for the next placement.

What follows: the M2 rails as the next cut in fixed shapes and in M2
crowding, once the static IR drop without them is known; the upper trunk on the global route, where the latest
branch still loses about 40 ps against the tree stage's estimate; and
a pass of the new RTL.
