..
   ----------------------------------------------------------------
   05_reset_copies_and_packer.rst: placements P3 and P4
   ----------------------------------------------------------------

===========================================================
Runs P3 and P4: Reset Copies, then the Packer's Start Path
===========================================================

Run P2 missed the clock by 72.5 ps after placement. Its worst path was the
synchronized ``lrst_n``, which reached about 40,000 synchronous resets
through sixteen buffers across the die. Each unit now takes its reset from
a registered copy placed beside it (commit 847569a), and run P3 placed that
netlist. The worst paths of P3 and of the ideal-wire timing of its netlist
then pointed at the packer's start path, which was shortened before run P4
(commit e2b9f03).

Both runs used ``make place`` with 6 or 7 threads, the flow of their
commits, ideal clocks and placement wire estimates, at SS with 5% derates
and 30 ps setup uncertainty.

Packer start path
=================

On ideal wires the P3 netlist failed by 46.5 ps, all in ``tlp_packer``:

.. code-block:: text

   packer_ready$_SDFF_PN0_/D    961.4  1007.9  -46.5 (VIOLATED)
   u_tlp_packer.header[5]/D     951.4   964.3  -13.0 (VIOLATED)

The path ran from the engine select ``busy[1]`` through the remaining-count
compare of the continuing TLP, the short path, the start plan of every
option, the pick and the queue update, 27 cells deep. Whether the
continuing TLP ends in the beat, the DWs it places and whether it leaves
room are now registers, set a beat ahead from the continuing engine or from
the picked option's plan. A first version computed the plan's rest after
the plan's count and lost 101 ps; the rest is now summed from the queue
entry and the registered count. An assertion compares the registers with
the engine state every beat, and was seen to fail when the room flag was
made wrong. On ideal wires the lclk paths then had 13.0 ps of slack.

Results
=======

The table compares the three placements. TX port slack is left out of the
worst paths below, because the forwarded clocks lack their inverter chains
until the tree is built.

========================== ============ ============ ============
Figure                     P2 (ea65d3a) P3 (847569a) P4 (e2b9f03)
========================== ============ ============ ============
Setup WNS, SS              -72.5 ps     -45.9 ps     -41.7 ps
Setup TNS, SS              -29.9 ns     -18.8 ns     -20.1 ns
Hold WNS, FF (no repair)   -18.0 ps     -18.1 ps     -17.9 ps
Cells after repair         191,102      188,634      189,056
SLVT share                 0.4%         0.5%         0.7%
========================== ============ ============ ============

Worst paths of P3 other than the TX ports: ``np_push_ready`` (-45.9 ps,
the next cycle's free slot decoded through the free index), the window
translation on a configuration write (-33.6 ps, a 52-bit subtraction),
``grant_header`` (-33.0 ps, a 16-way completion header select) and the
arbiter's ``posted_select`` (-31.3 ps, a path across the die). Worst of P4:
``cpl_hdr_ready`` (-41.7 ps) and ``req_ready`` (-35.6 ps), which followed
the domain's reset synchronizer by the east pin, then the packer's payload
windows (-37.4 ps).

Both placements meet the trial target of -50 ps. The changes that followed,
without a placement of their own: the NP queue's free-slot test (5aaa630)
and a reset synchronizer by each ready port (88ab4b2).

Not run: clock tree, routing and any check after placement.
