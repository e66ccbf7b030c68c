..
   ----------------------------------------------------------------
   28_trunk_spacing_and_rebuild.rst: runs R19 to R21, V5, V6, G10
   ----------------------------------------------------------------

=======================================================
Runs R19 to R21: Trunk Wire Rules and a Clean Rebuild
=======================================================

Runs R19 and R20 routed the global route of run R18 (flow of commit
768e480) in detail at 10 threads, with a non-default rule on the 341
nets of the ``lclk`` trunk (``lclk_clock_branch`` and every
``lclk_trunk*`` net). Run R18's latest register hangs below a second
level wire of about 100 um on M6, where the resistance of a single-width
wire gives most of the delay. Run R21 is the whole flow of commit
84d6887 from an empty build folder on a new machine, after R20 was cut
off with its machine.

Trunk wire rule
===============

Run R19 (commit 726854c) gave the trunk twice the width and twice the
spacing on M6 and M7. Its first two passes:

=========================== ============ ============ =============
Run                         Pass 0       Pass 1       Peak, pass 0
=========================== ============ ============ =============
R19, 2x width and spacing   78,878       13,850       25.3 GB
R20, 2x spacing only        76,698       cut off      25.3 GB
=========================== ============ ============ =============

After R19's second pass, 928 violations on M6 and 76 on M7 were of the
rectangle-only kind, which the router does not repair. The kit allows
only the widths of its M6 and M7 width table (0.032 um, then 0.16 um
and up), and its deck rule M6.W.3 bars even multiples of the minimum,
so a wire of twice the width is illegal there. R19 was stopped after
its second pass. Commit 84d6887 keeps the double spacing, which lowers
the coupling capacitance of the trunk, and drops the width:

.. code-block:: text

   create_ndr -name clock_trunk -spacing {M6:M7 *2}

R20's first pass took 17.1 minutes, and no rectangle-only violation was
left. Of its violations, 26.5 k were M2 end-of-line keep-outs, 12.2 k
rechecks and 4.7 k shorts, as in run R16. The machine was shut down
during its second pass.

Rebuild from an empty folder
============================

Run R21 rebuilt every stage from the committed files, at 8 threads to
global route and 10 in the detailed route. A clean clone's ``make ci
THREADS=4`` ran beside the placement (run G10). The stage times and
peak memory, from ``logs/times.txt``:

================ ========== ============
Stage            Time (s)   Peak memory
================ ========== ============
Synthesis        498        1.1 GB
Floorplan        57         1.0 GB
Grid             54         1.0 GB
Placement        2,146      3.5 GB
Clock trees      1,334      3.2 GB
Tree repair      723        2.7 GB
Hold, func       326        2.7 GB
Hold, shift      310        2.8 GB
Global route     2,476      5.1 GB
================ ========== ============

The placement and global route shared the machine with run G10 and with
run V5 below. Every figure that the stages print repeats the pass of
runs P22 to R18: the tree stage ends with ``lclk`` at 258.2 to 319.0 ps
at SS, hold takes 10,889 buffers in ``func`` and 6,314 in ``shift``,
and the global route has no overflow, 2,442,948 um of wire and +0.033
ps of setup slack at SS on its estimate. The global route stage's own
trunk lines:

.. code-block:: text

   lclk trunk on the global route: 280.3 to 400.9 ps at SS
   lclk trunk level 3 sized: BUFx4f 63 BUFx12f 1, 261.5 to 365.1 ps at SS

The detailed route's pin access took 24.0 minutes at 10 threads (3 h
57 min of processor time), and the first pass had 43,274 violations at
90% of its workers when this record was written. The route and the
ECO stage had not finished when the session ended.

Logic checks before the final stage
===================================

Run V5 ran three sign-off checks, 4 cores, on the hold stage's database
of R21 (``5_hold.odb``) through a copy of the configuration that names
it. The first try failed in all three: the netlist reader stopped at
``hfn_10105_0_0``, a buffer with the name of its own output net. A
Verilog wire and an instance share one namespace, and 14,803 nets of
the tree builders are named like their driver. The final stage renames
such nets before it writes the netlist, so the second try applied the
same renaming to a copy first. Then:

============ ================ ===============================================
Check        Result           Note
============ ================ ===============================================
structure    7 of 7 passed    27 listed unread inputs
crossings    10 of 10 passed  ``shift`` not searched; structure only
rtl          5 of 6 passed    601 of 42,930 register next states differ
============ ================ ===============================================

The outputs (1,084), clocks, resets and SRAM inputs (1,035) are proved
equal. Of the registers, 600 of the RTL's have no partner in the
netlist (296 bits of ``u_window_map.fabric_limit``, 288 of
``u_window_map.translation`` and the 16 bits of ``rsp_id``), and 21 of
the netlist's none in the RTL: 14 bits of
``u_flit_receiver.parse_visit_q``, six named by a net of the resizer
(``_319854_`` and on) and one by a fanout tree's net
(``hfn_36642_0_0``). One register, ``u_fabric_intake.stored_total``,
differs, and 34 are undecided. Every bit of the window map's two
arrays is in the netlist under its RTL name (all 53 bits of
``fabric_limit[0]``, for example), so these registers were found but
their next states could not be paired. The lower 16 bits of each
window, which a plain 16-bit add forms, are paired.

Run V6 then ran the ``rtl`` check on R21's floorplan database, the
synthesized netlist after scan replacement and before any buffer of the
physical stages, with the same copy of the configuration:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1547 s
     note: not a full proof: 16 of 130040 compare points rest on 20000 random cycles

So synthesis of the current RTL is equivalent, and the 601 registers
come from a stage between placement and hold: a buffer tree, a
resizer's buffer or a hold buffer that changes the logic, or a change
that the check cannot follow. It has not been narrowed further.

Not run
=======

The detailed route to its end, the ECO stage, fill, GDS, the reports
and a sign-off run of this pass; the ``rtl`` check on the placement's
and the tree stage's databases, which would narrow V5's registers to a
stage.
