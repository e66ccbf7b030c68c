..
   ----------------------------------------------------------------
   07_scan_and_buffer_removal.rst: placement P5 with scan chains
   ----------------------------------------------------------------

======================================================
Run P5: Scan Chains, and Buffers Built from Placement
======================================================

Run P5 is the first placement with the scan chains stitched and the first
without the synthesis buffers. It was made with ``make place`` at 8
threads from the flow of commit e625222 (synthesis 261 s, floorplan 57 s,
grid 236 s, placement with stitching and repair 3,171 s).

Synthesis buffers
=================

The worst paths of runs P3 and P4 passed long strings of BUFx2 cells with
ten loads each, 45 ps to 134 ps a stage, which ABC had inserted without
knowing where the loads would sit. The floorplan stage now removes them
and placement repair builds the fanout trees again from the cell
positions:

.. code-block:: text

   [INFO RSZ-0026] Removed 17623 buffers.
   ...
       final |     +6.6% |     409 |   16004 |          2026 |         0

The core is sized after the removal: 27,511 um2 of cells with scan flops
and 12,536 um2 of macros give 234.5 x 304.6 um at 56.1% (run P4: 235.1 x
306.7 um).

Scan chains
===========

``flow/scan_chains.tcl`` stitches 41,971 scan flops right after global
placement, in 9 s: twelve chains of 3,036 to 3,039 flops on ``lclk`` and
two of 1,378 to 1,381 on each RX lane clock, each cut from its domain by
location and ordered in a serpentine, with a mean hop of 0.9 um to 2.1 um.
Eight synchronizer first stages were kept off the chain ends, and every
chain ends on a flop with a reset, so ``scan_out`` is known after reset in
``func``. The floorplan check traces every chain from ``scan_in`` to
``scan_out`` and passed on the placed database:

.. code-block:: text

   pass 41971 scan flops, no plain flops
   pass 16 chains, every scan flop on one, lengths lclk 3036-3039,
        rx_ck0 1379-1380, rx_ck1 1378-1381
   check_floorplan: pass

The scan shift simulation (``scripts/scan_shift.py``) failed on the
continuous-integration database of commit d3bdf29:

.. code-block:: text

   scan_shift: chain0 length 3038: 52 of 102 bits wrong, first after edge 3038
   scan_shift: 3139 edges, 1 of 16 chains failed

With the synthesis buffers gone, every ``scan_out`` bit hung directly on
one tie net that carried the name of ``scan_out[0]``. After the stitch the
database was right, but the net kept that name, so the written netlist
gave it to both the port and the constant, and chain 0 ended in a
contention. The stitch now renames the net (commit ea5b98f), and the
simulation of a netlist stitched by the fixed script passed: 3,139 edges,
0 of 16 chains failed. The P5 database itself predates the fix.

Results
=======

The table gives the placed figures at SS (ideal clocks, placement wire
estimates) against run P4.

========================== ============ ============
Figure                     P4 (e2b9f03) P5 (e625222)
========================== ============ ============
Setup WNS, SS              -41.7 ps     -46.8 ps
Setup TNS, SS              -20.1 ns     -27.3 ns
Hold WNS, FF (no repair)   -17.9 ps     -14.8 ps
Cells after repair         189,056      186,029
SLVT share                 0.7%         1.3%
Core                       235.1 x      234.5 x
                           306.7 um     304.6 um
========================== ============ ============

The worst paths are the tag allocator's timeout entry (-46.8 ps), the
packer's payload windows (-46.7 ps) and the window PCIe base on a
configuration write (-43.0 ps). The ready ports, which led run P4, are
gone from the list. Removing the synthesis buffers did not gain slack at
this stage; it took 3,000 cells out and let the chains and repair share
the rows.

.. image:: p5_placement.png

Continuous integration
======================

Run G2 is ``.ci/run`` on a clean clone of commit d3bdf29, with an empty
HOME: bench and mutants (311 s), synthesis, floorplan, grid, global
placement with the chains, the floorplan check, and ``signoff --early``
(placement, sdc 25 items, constrained 19, exceptions 3), 1,739 s in all,
passed. The scan shift and reset checks joined CI after it.
