..
   ----------------------------------------------------------------
   integration.rst: integration notes for the chip level
   ----------------------------------------------------------------

.. include:: integration_figures.rst

=================================
Tully-TLP Integration Notes
=================================

``tully_tlp`` is the PCIe 6.0 flit-mode request generator of one x8 link, a
flat hard block in ASAP7 that runs at 1.0 GHz. The chip carries two
instances, one for each x8 half of the host port, and each instance has a
link controller of its own on its east edge. The block's function and
ports are given in the Tully-TLP Interface Specification and its design in
the Tully-TLP Block Specification.

Every figure of the layout in this document is written by
``make integration-figures`` into ``doc/integration_figures.rst``. The
figures come from run |run| on the layout of run |layout_run|, and the
sign-off figures from sign-off run |signoff_run| of that layout. They will
move with the next layout.

1. Instances and Views
======================

Each instance is placed whole, with its pins as the layout has them. The
outline is |outline|. The views for the chip level are built by
``make views`` and listed below.

================================== =====================================================
View                               Content
================================== =====================================================
``handoff/tully_tlp.lef``          Abstract: outline, pins and the shapes of M1 to M9
``handoff/tully_tlp_func_*.lib``   Timing models of mode ``func`` at SS, TT and FF
``handoff/tully_tlp_shift_*.lib``  Timing models of mode ``shift`` at SS, TT and FF
``handoff/func.sdc``               Constraints of mode ``func`` with the port budgets
``handoff/shift.sdc``              Constraints of mode ``shift`` with the port budgets
``handoff/tully_tlp.sha256``       SHA-256 of the netlist, SPEF and GDS
``doc/east_pin_order.csv``         East pins from north to south
================================== =====================================================

The netlist, the SPEF and the GDS are kept out of the repository. They
are rebuilt from the routed database by ``make views`` and ``make gds``
and checked against the manifest. The netlist is written
byte for byte alike from one database. The SPEF carries the date of its
extraction and KLayout stamps the GDS with the time of writing, so the
SPEF is hashed without its ``*DATE`` line and the GDS with its dates set to
zero. The SRAM cells of the GDS are empty, because the kit has no layout
of them.

Each timing model is written in a session of its own for one mode and one
corner, from the block's constraints without their port drivers, so that
the drive of a port does not enter the arcs. The SRAMs have a typical
view only, which serves every corner, so every arc through a macro is an
estimate. The cells of the TT models are the kit's typical libraries.

The models carry no arcs to ``tx_ck0`` and ``tx_ck1``. OpenSTA's model
writer does not follow the clock inverters that make them: in mode
``func`` it times them against themselves, and in mode ``shift`` from a
zero arrival, with values that change from run to run. Those arcs are
left out, so a chip timed through the models cannot check the TX windows.
The windows are signed off on the block's own netlist and SPEF in the
Tully-TLP Lane Report, and a chip that needs them in its own timing must
time the TX lanes flat.

2. Clocks
=========

2.1 Link and RX clocks
----------------------

The block's clocks are listed below. ``lclk`` and both RX clocks come from
the link controller at the east edge and share one source, but the block
assumes no phase between ``lclk`` and either RX clock. Every path between
them is an elastic buffer pointer, an elastic buffer word, a reset or a
lane status, bounded to 1.0 ns with its hold check cut.

=========== ========== ======= ==================================================
Clock       Pin        Period  What the block assumes
=========== ========== ======= ==================================================
``lclk``    East, link 1.0 ns  Main clock. Port budgets count from its mean
                               arrival at the registers
``rx_ck0``  East, RX0  1.0 ns  Center aligned, every RX0 bit stable 300 ps
                               either side of its rising edge at the pins
``rx_ck1``  East, RX1  1.0 ns  As ``rx_ck0``, for RX1
``scan_ck`` South      10 ns   Shift only, with ``test_mode`` at 1
=========== ========== ======= ==================================================

Uncertainty is 30 ps for setup and 10 ps for hold on every clock. The
mean arrival of ``lclk`` at the block's registers is |lclk_mean_ss| at SS,
|lclk_mean_tt| at TT and |lclk_mean_ff| at FF, as the timing models were
written. Each RX clock's capture register stands on a branch of its own by
the lane's pins, and its insertion is given below.

=========== ========================== ==========================
Lane        Insertion and skew at SS   Insertion and skew at FF
=========== ========================== ==========================
RX0         |rx0_insertion_ss|,        |rx0_insertion_ff|,
            skew |rx0_skew_ss|         skew |rx0_skew_ff|
RX1         |rx1_insertion_ss|,        |rx1_insertion_ff|,
            skew |rx1_skew_ss|         skew |rx1_skew_ff|
=========== ========================== ==========================

2.2 Forwarded TX clocks
-----------------------

``tx_ck0`` and ``tx_ck1`` are ``lclk`` inverted by a clock inverter at each
TX lane's pins, on the same branch as the lane's output flops. Data changes
after the rising edge of ``lclk``, so the rising edge of ``tx_ckN`` lies in
the middle of each bit, and every bit is stable 400 ps either side of that
edge at the pins. The link controller captures each lane on its own
``tx_ckN``. The spread of the arrivals of a lane's bits and clock at its
pins, against 100 ps, and the worst slacks against the window are given
below.

====== ================ ================ ================ ================ ================ ================
Lane   Spread, SS       Spread, FF       Setup slack, SS  Setup slack, FF  Hold slack, SS   Hold slack, FF
====== ================ ================ ================ ================ ================ ================
TX0    |tx0_spread_ss|  |tx0_spread_ff|  |tx0_setup_ss|   |tx0_setup_ff|   |tx0_hold_ss|    |tx0_hold_ff|
TX1    |tx1_spread_ss|  |tx1_spread_ff|  |tx1_setup_ss|   |tx1_setup_ff|   |tx1_hold_ss|    |tx1_hold_ff|
====== ================ ================ ================ ================ ================ ================

Every bit's figures at both corners are in the Tully-TLP Lane Report
(``doc/lane_report.rst``).

3. Resets
=========

Each domain has its own active-low reset pin, asserted asynchronously and
released through a synchronizer in its own domain. The RX lane domains
leave reset two edges of their clock after the pin rises, and the ``lclk``
domain three edges of ``lclk`` after ``lrst_n`` rises. Each reset ends on
one edge for the whole of its domain. The elastic buffer of a lane is held
in reset while either of its domains is.

Each reset pin must stay low across at least two rising edges of each clock
whose registers it resets, with that clock running: ``rx_ckN`` for
``rx_rstN_n``, and ``lclk``, ``rx_ck0`` and ``rx_ck1`` for ``lrst_n``. The
write side of an elastic buffer is cleared only on edges of its RX clock,
while its read side is released two ``lclk`` edges after the pin rises. A
shorter pulse can therefore leave old beats in the buffer, which the read
side then replays.

``lrst_n`` must be asserted only together with a link reset, after which
the link controller runs flow control initialization again. A reset of one
domain alone has the effects below.

=============== ==========================================================
Reset           Effect
=============== ==========================================================
``lrst_n``      Every queue, tag, credit and window is cleared, both
                elastic buffers are held, and no port accepts a transfer.
                No TLP is sent before the InitFC of its type. An
                ``lrst_n`` with the link still up is not supported.
``rx_rst0_n``   Lane 0's capture register and elastic buffer are
                cleared, and beats that arrive meanwhile are lost. The
                receiver drops the flit in progress on both lanes and
                resumes both at the next flit start they present
                together. Reads outstanding then are marked suspect and
                end with ``rsp_error``. Credits, tags and the TX lanes are
                not touched.
``rx_rst1_n``   The same for lane 1
=============== ==========================================================

With ``test_mode`` at 1 each reset pin resets its domain directly, without
its synchronizer. ``test_mode`` may change only while every reset pin is
asserted.

4. Scan
=======

Each instance has 16 scan chains, each within one clock domain: chains 0
to 11 on ``lclk``, 12 and 13 on ``rx_ck0`` and 14 and 15 on ``rx_ck1``.
Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. Each instance's scan
ports, listed below, are wired to the chip's test controller.

=============== =========================================================
Port            Use
=============== =========================================================
``scan_ck``     Scan clock, 100 MHz, shift only
``test_mode``   1 selects ``scan_ck`` for every domain and the reset pins
                as direct resets, 0 in functional operation
``scan_en``     1 shifts the chains and holds the clock gates open, 0 in
                functional operation
``scan_in``     16 chain inputs
``scan_out``    16 chain outputs
=============== =========================================================

``test_mode`` and ``scan_en`` are constant in each timed mode. In
``shift`` every input and output takes 40% of the shift period at the mean
arrival of ``scan_ck``, which is |scan_ck_mean_ss| at SS and
|scan_ck_mean_ff| at FF. The chain lengths of the layout, from the chain
list of its stitch, are given below.

===== ========== ===================
Chain Domain     Flops
===== ========== ===================
0     ``lclk``   |chain0_length|
1     ``lclk``   |chain1_length|
2     ``lclk``   |chain2_length|
3     ``lclk``   |chain3_length|
4     ``lclk``   |chain4_length|
5     ``lclk``   |chain5_length|
6     ``lclk``   |chain6_length|
7     ``lclk``   |chain7_length|
8     ``lclk``   |chain8_length|
9     ``lclk``   |chain9_length|
10    ``lclk``   |chain10_length|
11    ``lclk``   |chain11_length|
12    ``rx_ck0`` |chain12_length|
13    ``rx_ck0`` |chain13_length|
14    ``rx_ck1`` |chain14_length|
15    ``rx_ck1`` |chain15_length|
===== ========== ===================

5. Physical
===========

5.1 Pins and routing
--------------------

The pins are placed by edge: the fabric on the west, the completer
neighbor on the north, the lanes and the link clock on the east and the
test ports on the south, as listed below. The east pins are given one by
one in the Tully-TLP East Edge Pin Order (``doc/east_pin_order.rst``).

====== ================ ======== ===================================
Edge   Pins             Layers   Neighbor
====== ================ ======== ===================================
West   |west_pins|      M4, M6   Fabric
North  |north_pins|     M5, M7   Completer neighbor
East   |east_pins|      M4, M6   Link controller
South  |south_pins|     M5       Test controller
====== ================ ======== ===================================

Signals are routed on M1 to M7 inside the block, and M8 and M9 carry its
supply mesh. The abstract gives the block's shapes on every layer from M1
to M9 as obstructions, so a chip router sees the free tracks over the
block as they are.

5.2 Supply
----------

The supply grid has M1 and M2 rails, M5 straps and an M8 and M9 mesh.
The M9 straps are the block's supply pins, |vdd_pins| for VDD and
|vss_pins| for VSS, and the chip's grid must reach every one of them. Static IR
drop is held to 2.5% of the supply on each rail, with each SRAM macro
counted at the power figures below, 50 mW for the nine macros.

==================== ===== ========== =======
Macro                Count Power each Total
==================== ===== ========== =======
``fakeram_256x128``  6     6 mW       36 mW
``fakeram7_2048x39`` 1     8 mW       8 mW
``fakeram7_128x64``  2     3 mW       6 mW
==================== ===== ========== =======

Sign-off run |signoff_run| found a static drop of |ir_vdd| on VDD and
|ir_vss| on VSS, the worst at |ir_vss_place|, on a workload of
|power| at TT, of which |macro_power| is the macros'. The sign-off run
adds each figure above to the macro's own Liberty power (2.82 mW for
each macro), so the macros' share lies above the 50 mW that the
specification counts. These figures are estimates, because the
macros' power rests on their Liberty files and the figures above, not
on a power view of their own.

5.3 Power
---------

The block's power at TT and 1.0 GHz, on the activity of the bench's
sustained workload run, is split below as sign-off run |signoff_run|
reports it. Clock trees are the cells of the clock networks (buffers,
clock gates, clock muxes and the TX clock inverters), and logic is
every other cell that is not a register or a macro.

=============== ==========================
Group           Power
=============== ==========================
Macros          |macro_power|
Clock trees     |power_clock|
Registers       |power_sequential|
Logic           |power_combinational|
Total           |power|
=============== ==========================

6. Timing Budgets
=================

The block is signed off at its pins against the budgets below, in each
mode at SS and FF. The budgets of the west, north and south edges count
from the mean arrival of the clock at the block's registers, and those of
the lanes from the lane's clock at its own pin.

============ ========================= ================ ================
Edge         Ports                     Input            Output
============ ========================= ================ ================
West         ``req_*``, ``rsp_*``      450 ps           400 ps
North        ``cpl_*``                 500 ps           500 ps
South        ``scan_in``, ``scan_out`` 400 ps           400 ps
East, TX     ``tx0_*``, ``tx1_*``      none             stable 400 ps
                                                        either side of
                                                        ``tx_ckN``
East, RX     ``rx0_*``, ``rx1_*``      stable 300 ps    none
                                       either side of
                                       ``rx_ckN``
Every port   ``shift``                 4.0 ns           4.0 ns
============ ========================= ================ ================

The timing models hold the insertion of each clock inside their arcs. The
integrator's constraints in ``handoff/`` therefore move the budgets of the
west, north and south edges to the clock pins by the mean arrival of the
corner, which ``tully_tlp_corner`` (``ss``, ``tt`` or ``ff``) selects
before they are read. Drivers, loads and derates are the chip's own.

The chip is timed flat with both instances, whose clock trees and
derates there differ from the block's own. To leave room for that
difference, every hold path inside the block must keep about 6 ps of
slack at FF in the block's own timing.

7. Status
=========

The block is not signed off. The figures above come from the layout of
run |layout_run|, the routed block after the ECO stage's repair, its
route of every net and its threshold swaps. Sign-off run
|signoff_run| measured its power and static drop, and run V21 judged
its timing. What stays open is listed below. Every lane target of this
document is met at SS and FF on that layout.

The layout is of the RTL of commit 9bf2a73, which has a fault that the
current RTL (commit ac22a2b) mends. When a configuration write waits in
the request path behind a read that has no non-posted credit, that
layout holds every completion of the completer neighbor without RO
until the credit returns, although the ordering rules of the Tully-TLP
Interface Specification, section 4.1, let them pass. The ports are the
same in both. No finished layout of the current RTL exists yet.

============== ==========================================================
Item           State on the final layout
============== ==========================================================
Setup          Misses by 0.7 ps at one packer register at SS in
               ``func``; TT, FF and ``shift`` are met
Hold           Misses by 12.8 ps at FF at 11 endpoints in ``func`` and
               12 in ``shift``, inputs of one payload SRAM among them
Slew           6 pins over the limit at SS, the worst 348.0 ps against
               320 ps
IR drop        An estimate, with the SRAM power that sign-off counts
               (section 5.2)
============== ==========================================================

Every figure of this document is written again from the next layout by
``make views``, ``make lane-report``, ``make pin-order`` and
``make integration-figures``.
