..
   ----------------------------------------------------------------
   19_buffer_trees.rst: runs S11 and P13 to R13
   ----------------------------------------------------------------

=====================================================
Runs S11 and P13 to R13: Buffer Trees Before Repair
=====================================================

These runs took the RTL with the fix of finding R24 (merged in commit
f001213) through placement and on to global route, in a build folder of
their own while sign-off run V2 judged the layout of run R12. They
found why the placed setup slack had drifted from about -45 ps (runs P3
to P5) to -90 ps and worse, and they carry the fixes that run V2 called
for in synthesis, the scan stitch and the hold stage.

The resizer's buffer lines
==========================

A probe of the placed database of run P12 listed every failing endpoint
by start and end register. Of the 33 groups worse than -30 ps, most
were not logic but buffering: the resizer's ``repair_design`` had
strung the loads of each large net along its Steiner tree, one buffer
after the next, each driving about ten loads:

==================================================== ============= ============================
Group (P12)                                          Worst         Buffers in series
==================================================== ============= ============================
``option_queued`` to the packer's ``header``         -97.4 ps      13 on the start enable
``beat_fill_seq`` to the packer's ``window_low``     -87.3 ps      20 on the window select
``tag_allocator_rst_n`` to ``outstanding_q``         -86.0 ps      32 (2,048 loads)
``cpl_buffer_read_index`` to ``window_high``         -81.5 ps      22
``cfg_index`` to the window map's registers          -79.3 ps      20
``rotate_amount`` to the packer's ``assembled``      -71.0 ps      28
==================================================== ============= ============================

The reset copy's line alone took 940 ps to reach its last load. Setup
repair then sized around these lines and ended at -89.7 ps.

Runs P13 to P15: one global placement, three repairs
====================================================

Run P13 placed the R24 RTL (commit f001213, with the stage saving its
global placement before repair) at 4 threads. Its repair ended at
-222.1 ps with an endpoint TNS of -232.2 ns and 3,595 failing
endpoints, the worst at ``u_fabric_intake.register_data_q[17]``: the
spread between placements is large, so changes were then judged from
this one saved global placement.

* Run P14 repeated the repair with ``set_max_fanout 16`` set in the
  session, so that ``repair_design`` would split the large nets by
  fanout. It made things worse: -1,867.1 ps after ``repair_design``
  against -990.4 ps without the limit. It was stopped there. (The
  resizer's ``-buffer_gain`` option, tried first, is ignored by this
  OpenROAD with a warning that it is deprecated.)
* Run P15 built a buffer tree by location on every signal net with more
  than 64 loads before ``repair_design``: clusters of at most 16 pins,
  each with a BUFx6f in its middle, then clusters of those, and so on
  (390 nets, 8,082 buffers, at most two levels). ``repair_design``
  then started setup repair at -859.6 ps (2,330 endpoints) and the
  repair ended at -47.9 ps (589 endpoints, endpoint TNS -20.1 ns),
  -52.0 ps after legalization, in 214 s and 504 s.

The trees went into the place stage (commit 827f7dc), with the tree
procedures that the clock tree stage already used for ``scan_en`` and
``test_mode`` moved to ``flow/buffer_trees.tcl``.

Run S11: register arrays named as in the RTL
============================================

Run V2's rtl check left 550 registers of the RTL and 322 of the netlist
without a partner, and most of them were in register arrays:
``memory_share`` had widened such arrays, so that the limit of window
4 came out as bits 53 to 105 of window 0's (``fabric_limit[0][53]``
and on). Commit 1fbe527 maps the arrays word by word right after
``proc``, with ``memory -nowiden``. Run S11 synthesized the R24 RTL with
it: 184,723 cells and 25,825 um2 (185,044 cells before), with
``fabric_limit[0]`` to ``[7]`` and ``short_place[0]`` to ``[15]`` each
under its own index. The read mux of the 9-word link queue now shows
its seven unused words as undriven in Yosys's intermediate check (224
warnings); they are the reads past the last word, which the RTL leaves
unknown, and the final ``check -assert`` passes.

Run P16: the placement of the next pass
=======================================

Run P16 placed S11's netlist with the new stitch and the trees (commit
827f7dc) at 8 threads in 1,043 s (P12: 2,136 s). The trees took 397
nets and 8,107 buffers. The repair ended at -23.3 ps with 770 failing
endpoints, the worst at a TX output, and the placement report (ideal
clocks, placement parasitics) gives:

.. code-block:: text

   func, placed, ideal clocks, estimated wires, worst of ss and ff
   cells 186026, SLVT 0.9%
   worst slack max -36.58
   tns max -20254.06
   worst slack min -14.86
   tns min -1752.97

The worst setup figure, -36.6 ps, is at the TX output ports, which the
placement report times without the forwarded clocks' inverter chains
(the tree stage adds them). The worst register endpoint is ``ph_valid``
at -32.1 ps, through an adder and compare of the header count:

.. code-block:: text

   Startpoint: grant_kind[0]$_SDFF_PP1_
   Endpoint: ph_valid$_SDFF_PN0_
     98.3 v load_slew9784/Y (BUFx10_ASAP7_75t_SL)
    165.3 v hfn_8060_0_0/Y (BUFx12f_ASAP7_75t_SL)
     ...
    972.7   data arrival time
    940.6   data required time
    -32.1   slack (VIOLATED)

Then come the intake's ``refuse_write_q`` (-32.0 ps), the tag
allocator's ``stage_buffer_word_q`` (-30.2 ps), the arbiter's
``completion_select`` (-29.2 ps) and the window translations
(-27.0 ps). The floorplan gives a core of 234.85 x 304.56 um and a die
of 239.17 x 313.20 um. Layout: ``runs/p16_placement.png``.

The stitch, with the sources of the synchronizers kept off the chain
ends (commit a49c4cc), marked 21 flops, 8 of them sources, and moved
``u_rx_lane1.write_pointer_q[2]`` to the end of RX chain 14. Run V3, a
sign-off run of the checks ``rtl`` and ``crossings`` on P16's database
(its nets renamed apart from their instances as the final stage does),
passed crossings, 10 of 10. Its rtl check failed still: 5,135 of 42,427
register next states, ``req_ready`` and the same four PHDR write data
inputs differ, while the registers left without a partner fell from 550
and 322 to 119 and 26. Some registers carry the same name on both sides
and still have no partner (``u_tlp_packer.queue_head``,
``u_tlp_packer.busy``, ``option_queued``): this has not been diagnosed.

Run V4 took the same probe configuration through three more checks
on S11's synthesized netlist and P16's placed one: gatesim passed all 24
runs (each bench run on both netlists from three random starts and all
ones, 670 s), equiv 6 of 6 and structure 7 of 7.

Runs T9 and H6: tree and repair
===============================

On P16 the tree stage took 214 s and its setup repair 408 s (H5: 1,936
s): it began at -98.7 ps with 892 failing endpoints and ended at -56.2
ps with 77, endpoint TNS -1.19 ns, the worst at ``ph_valid`` (H5: -99.1
ps, 215 endpoints). The hold stage now repairs the functional D pins in
``shift`` too (commit db3919e): 3,487 endpoints and 11,480 buffers in
``shift`` (2,128 in H5, chain hops only), 10,950 endpoints and 11,369
buffers in ``func`` at FF, which again left some within its margin
(RSZ-0064).

Run R13: global route
=====================

The global route of H6 took 2,160 s (R11: 4,057 s) with no overflow on
any layer (2,449,638 um; M2 52.4%, M3 57.8%, at most 42.6% above) and
a design area of 46,164 um2, 65% of the core. Its setup repair on the
routed estimate went from -259.6 ps (841 endpoints, the worst at the tag
allocator's ``timeout_entry_q``) to -60.3 ps with 211 endpoints and an
endpoint TNS of -4.1 ns, the worst at the packer's ``header[20]`` (R11:
-154.2 to -96.3 ps, 745 endpoints).

The ``lclk`` tree is worse than in R11: the trunk sizing took it from
329.1-461.7 ps to 310.6-418.4 ps at SS (R11: 295.1-352.1 ps), against
274.2-347.3 ps on the placement estimate of the tree stage. A probe of
R13's database with the leaves on the M5 estimate and the same global
route found the late sinks under one corner of the trunk again:

.. code-block:: text

   latest trunk outputs (global route estimate)
     431.0 lclk_trunk_0_0_2_2/Y
     422.8 lclk_trunk_0_0_3_2/Y
     420.8 lclk_trunk_0_0_2_1/Y
   latest registers
     494.2 u_tag_allocator.u_free.u_macro/clk
     492.7 u_tag_allocator.suspect_q[660]$_DFF_P_/CLK

The same branches, ``lclk_trunk_0_0_2`` and ``lclk_trunk_0_0_3``, hold
the latest registers of the routed layout of run R12 (see run V2's
record). Both level-3 buffers are BUFx8 cells that stand side by side at
(29.5, 68.4) um, west of the TAG macro (x 35.0 to 55.4 um, y 4.3 to
170.9 um), while the four level-4 buffers that each drives have their
middle at (93.7, 40.2) and (81.6, 93.6) um, east of the TAG and FREE
macros: their nets span 97 and 117 um of half perimeter, against 60 to
72 um for the other level-3 nets seen. The two nodes sit against the
macro's west edge, where legalization would put a node planned on the
macro, away from its sinks (the plan's own coordinates were not
printed, so this is inferred). The sizing of
the two lowest trunk levels cannot bring these branches in, since the
rest of the tree sets the earliest arrival: the next pass must place a
trunk node that falls on a macro on the side of its sinks.

A trial of one remedy did not help. Each trunk node with children was
put at the one of its leaves whose longest wire to a child is shortest,
in place of the leaf nearest the middle of its children's box; with the
scan input buffers of commit 75d3f7e it was placed again (981 s; so the
placement differs from P16 too) and
taken to global route. The tree stage gave 281.6-361.6 ps at SS and the
trunk sizing on the global route 306.0-425.6 ps, against 274.2-347.3
and 310.6-418.4 ps on R13, so the change was not kept and the trial was
stopped during its repair.

Not run on this pass: detailed routing, fill, GDS and sign-off. The
figures above use placement or global route estimates.
