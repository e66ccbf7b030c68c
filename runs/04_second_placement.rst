..
   ----------------------------------------------------------------
   04_second_placement.rst: placement of the pipelined RTL
   ----------------------------------------------------------------

========================================
Run P2: Placement of the Pipelined RTL
========================================

The netlist of run S3 (commit ea65d3a) was placed with ``make place`` and
6 threads: floorplan 51 s, grid 308 s, placement with repair 2,391 s. The
repair started from a much smaller miss than in run P1 and ended close to
the target of -50 ps.

.. code-block:: text

      Iter | Removed | Resized | Inserted | Cloned | Pin | WNS      | StTNS    | Viol
        0* |       0 |       0 |        0 |      0 |   0 | -364.236 | -74523.3 | 7295
     final |       6 |    1134 |       67 |      0 |  30 |  -70.007 | -38421.9 | 1271

The final report gives the figures below, against run P1 on the RTL
before pipelining.

========================= ============ ============
Figure                    P1 (5930f0d) P2 (ea65d3a)
========================= ============ ============
Setup WNS, SS             -186.4 ps    -72.5 ps
Setup TNS, SS             -534.8 ns    -29.9 ns
Hold WNS, FF              -18.0 ps     -18.0 ps
Cells after repair        183,678      191,102
SLVT share                0.8%         0.4%
========================= ============ ============

The worst path is now the synchronized ``lrst_n``, which fans out from one
flop through sixteen buffers across the die into the synchronous resets of
the units (here ``cpl_buffer_release_beats[1]``). The reset needs a
registered copy near each unit, which is the next RTL change. The next
paths are the RX capture into the elastic buffer entries (-26.7 ps), where
the fence by the pins is not yet in place.

.. image:: p2_placement.png

Not run: clock tree, routing, hold repair, and any check after placement.
