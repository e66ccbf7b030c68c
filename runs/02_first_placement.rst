..
   ----------------------------------------------------------------
   02_first_placement.rst: first placement of the full block
   ----------------------------------------------------------------

====================================
Run P1: First Placement
====================================

The netlist of run S1 (commit 5930f0d, ``ISSUE_ENTRIES`` 24) was taken
through ``make place`` with 8 threads: floorplan (38 s), power grid (208 s)
and placement with repair at SS and FF (1,709 s). The core came out at
235.1 x 306.7 um (1.30:1) inside a die of 239.4 x 315.4 um, with cells and
macros at 55.8% of the core before placement and 57.2% after repair.

Timing repair started far from closure and stopped well short of it. The
repair log shows the first and last rows:

.. code-block:: text

      Iter | Removed | Resized | Inserted | Cloned | Pin   |  WNS     |  StTNS    | Viol
        0* |       0 |       0 |        0 |      0 |     0 | -794.440 | -530413.2 | 10557
     final |       8 |    1930 |      115 |      1 |   120 | -183.957 |  -84296.4 |  7386

The final report (``reports/place_timing.txt``) gives these figures.

========================= ==========================
Figure                    Value
========================= ==========================
Setup WNS, SS             -186.4 ps
Setup TNS, SS             -534.8 ns
Hold WNS, FF              -18.0 ps
Cells after repair        183,678
SLVT share                0.8%
========================= ==========================

The worst path runs from the tag allocator's timeout staging into the
completion receiver's response ID, 22 cells deep:

.. code-block:: text

   Startpoint: u_tag_allocator.stage_group_q[21]  (lclk)
   Endpoint:   u_cpl_receiver.link_id_q[3][9]     (lclk)
     ... AOI221x1 AND4x1 AND5x1 AO21x1 OA211x2 AND5x1 AND5x2 OR3x2
     ... OR5x1 OR3x1 OR2x2 OR3x1 BUFx2 BUFx2 NAND2x1 OA21x2
     1127.8   data arrival time
      941.4   data required time
     -186.4   slack (VIOLATED)

Failing endpoints (7,681 at SS) are spread over every unit. The request
path holds most of them: fabric_intake 2,275, tlp_packer 2,001,
issue_arbiter 540, window_map 474, cpl_receiver 276, cpl_slots 222. The
worst slack is between -90 and -186 ps in each of them, so the miss is not
one path but the logic depth of most units, and the fix is in the RTL.
Repair used almost no SLVT (0.8%), which leaves that lever too.

The TX output ports fail by 33 to 35 ps on ideal clocks. The forwarded
clock and the output flops are only balanced after the clock tree, so these
figures are not judged before it.

The picture (``p1_placement.png``, made by ``scripts/dump_cells.tcl`` and
``scripts/layout_picture.py``) colours each cell by its unit: intake red,
windows orange, posted queue yellow, completion slots green, arbiter cyan,
tag allocator purple, packer magenta, completion receiver brown, RX lanes
dark blue, flit receiver teal, macros dark grey. Grey cells are output
registers that synthesis renamed to their port name and repair buffers.

.. image:: p1_placement.png

Not run: clock tree, routing, and any check after placement.
