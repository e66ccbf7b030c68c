..
   ----------------------------------------------------------------
   24_placement_spread.rst: runs P19 to P22, S14, T19, H8 and R18
   ----------------------------------------------------------------

=====================================================
Runs P19 to P21 and S14: Placement Spread and Depth
=====================================================

Run P19 placed the netlist of run S11 again with the flow of commit
de3ab62 at 8 threads, and gave exactly the figures of run P16: -36.6 ps
and -20.3 ns of endpoint TNS at SS on ideal clocks. The placement
repeats at a fixed thread count.

Run P20 placed the netlist with every flop kept as its own cell (commit
82e15e7), 374 cells more than S11, and came out at -300.1 ps with
-151.6 ns of TNS. Its worst path runs from the packer's
``option_queued[2]`` through 37 cells to ``cpl_buffer_release``, 17 of
them buffers from placement (wire, load_slew and high-fanout trees),
and ends on a 73.8 ps wire into the register's D pin.

Logic depth without wires
=========================

A static timing run of each synthesized netlist at SS, with ideal
clocks, no wires and the synthesis sizes, shows how little room the
deepest cones leave. The table gives the worst register of each
netlist.

======= ============================== ============ ================================
Run     Netlist                        Worst slack  Worst endpoint
======= ============================== ============ ================================
S11     frozen synthesis               52.7 ps      ``u_tlp_packer.remaining[0][6]``
S14     flops kept, ABC at 650 ps      104.2 ps     ``packer_ready``
======= ============================== ============ ================================

The netlist of S11 with the flops kept gave 49.6 ps at ``packer_ready``.
The worst cone of S14 runs from the packer's ``queue_head[2]`` through
25 gates, two MAJ stages of a carry chain among them, for 887.3 ps. The
scan flops add about 20 ps of clock to QN and 30 to 45 ps of setup over
the DFFHQN of this run, and the constraints 30 ps of uncertainty, so
the placement has less than 30 ps for the wires and buffers of a cone
that spans the packer.

Run S14 mapped with ABC's delay target at 650 ps in place of the period
(commit 0175c8f): ABC's own figure for its worst cone fell from 883.7
to 802.6 ps at the same cell count. Run P21 placed it at -253.0 ps
(-106.8 ns), worst again at ``option_queued[1]`` to
``cpl_buffer_release``.

What follows
============

The figure after placement depends on whether the global placement
happens to keep these cones together, so P16 and P19 were not typical.
The cause is the depth of the packer's control cones, which no
placement setting removes: they are being shortened in the RTL, with
each change measured by the same wireless timing run. Global
placement is not timing driven here (its virtual buffering took over
15 minutes without a report at this size), and that was not tried
again.

Run P22 placed the RTL with the cones cut (netlist of run S24, commit
53c81ed, flow of commit 768e480 with the die capped at the frozen
netlist's) at 8 threads: -38.3 ps at SS with the TX ports on ideal
clocks, -24.7 ps at the worst register (``ph_valid``), and -17.9 ns of
TNS, against -253.0 ps and -106.8 ns for P21.

Run T19 took P22 through the tree stage and its setup repair (merged
trees of commit 21432e6): setup at SS then ends at +0.005 ps with no
failing endpoint (worst ``u_window_map.middle_limit[1][15]``), and the
clock report gives ``lclk`` 258.2 to 319.0 ps at SS (skew 60.8 ps) and
175.6 to 217.1 ps at FF (skew 41.5 ps), RX capture at most 141.3 ps
with 10.2 ps of skew, on placement estimates.

Run H8, the hold stage on T19 at FF, found 9,159 failing endpoints in
``func`` and added 10,889 buffers, leaving -5.4 ps at a scan input
(RSZ-0064), and 2,293 in ``shift``, with 6,314 buffers (11,610 in run
H7 before the scan clock legs).

Run R18, the global route of H8 (1,058 s, no overflow, 2,442,948 um),
ends setup repair at +0.033 ps at SS with no failing endpoint, worst at
``cfg_data[5]``. The ``lclk`` tree does not hold on the routed
estimate: the clock report gives 275.6 to 414.5 ps at SS (skew 138.9
ps, latest at ``tag_next[11]``) and 187.7 to 298.8 ps at FF (skew 111.1
ps), against 258.2 to 319.0 ps at the tree stage. The TX windows and
RX capture clocks pass at both corners (RX at most 142.8 ps, skew 7.4
ps at SS). The stage's own trunk sizing read 280.3 to 400.9 ps before
it sized, on parasitics that run R14 found stale after a size change.

The latest ``lclk`` path of R18 at SS, to ``tag_next[11]``, shows where
the routed estimate loses against the tree stage:

.. code-block:: text

   52.45 1114.04 ^ lclk_trunk_0/Y (BUFx12f_ASAP7_75t_SL)
   83.54 1197.58 ^ lclk_trunk_0_0/Y (BUFx12f_ASAP7_75t_SL)      37.3 fF, 46.4 ps slew
   42.50 1240.08 ^ lclk_trunk_0_0_2/Y (BUFx8_ASAP7_75t_SL)
   75.14 1315.22 ^ lclk_trunk_0_0_2_0/Y (BUFx4f_ASAP7_75t_SL)   20.6 fF, 61.7 ps slew
   36.89 1352.11 ^ lclk_leaf50/Y (BUFx8_ASAP7_75t_SL)

The second level drives a long routed wire, and the balance sized the
fourth level down to a BUFx4f to hold its branch back on the placement
estimate, where on the routed wire it takes 75 ps. Both are for the
next pass: the upper trunk's wire lengths, and sizes chosen on the
routed estimate rather than on the placement one.
