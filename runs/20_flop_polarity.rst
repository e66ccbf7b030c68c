..
   ----------------------------------------------------------------
   20_flop_polarity.rst: runs S12 and S13
   ----------------------------------------------------------------

==========================================================
Runs S12 and S13: Flops Storing Their Inverted Value
==========================================================

The kit's flops and scan flops have only a QN output, so every flop of
the synthesized netlist whose value is read without logic in between
needs an inverter. In the netlist of run S11, 14,712 of its 184,723
cells were INVx1, 12,457 of them on a flop's QN, and 16,237 flops took
their D pin from such an inverter: most of the datapath moves a value
from one register to the next unchanged. A further 17,591 BUFx2 were
ABC's fanout buffers, which the floorplan stage removes before
placement (run P5).

The change
==========

Runs S12 and S13 let a flop store its inverted value where that saves
an inverter. A script chose, over the forest of direct flop-to-flop
reads, which flops to invert: along a chain the two kinds alternate and
no inverter is left, and a flop read by a port or an SRAM stores its
value inverted so that its QN gives the true value. Synchronizer and
reset stages were left as they were. Yosys then put an inverter on each
chosen flop's D and Q, and ABC absorbed them into the logic. Run S12
also ran ABC's constrained script without its ``buffer`` step.

The table gives the synthesized netlists of the current RTL.

======= ===================== ========== ========= ======== ============
Run     Change                Cells      INVx1     BUFx2    Area (um2)
======= ===================== ========== ========= ======== ============
S11     none                  184,723    14,712    17,591   25,825
S12     polarity, no buffer   160,244    7,226     16       24,400
S13     polarity              175,780    7,232     15,514   25,500
======= ===================== ========== ========= ======== ============

In S12, 15,686 of the 42,118 flops stored their inverted value, and
544 inverters were left on direct reads where one flop fed flops that
wanted both values. The gate-level bench passed on the S12 netlist in
every run from three random starts and from all ones (24 of 24,
``signoff run --only rtl,gatesim`` on a database read from the netlist).

Why it was not kept
===================

The sign-off command's ``rtl`` check pairs each flop of the netlist
with the RTL register of its name, and for an inverted flop it finds
the complement of the RTL's next state:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 1321 s
           fail outputs: 553 of 1084 outputs differ from the RTL
           fail registers: 33926 of 42338 registers' next states differ from the RTL
           fail macros: 879 of 1035 macro inputs differ from the RTL

With the inverted flops and their output nets renamed, the check paired
almost none of them by itself (14,602 registers of the RTL and 14,509
of the netlist without a partner), so the proof does not follow a
register whose polarity changed. Placement of the two netlists also
came out far from run P16 (-36.6 ps): -180.8 ps for S12 and -266.3 ps
for S13 at SS on ideal clocks, worst at the packer's ``header`` from
``option_queued``, through about twenty placement buffers. With
ideal wires both netlists met the period (no violating endpoint in a
static timing run of the synthesized netlist), so the loss is in
placement, and this pair of runs cannot tell how much of it is the
usual spread between global placements (run P13).

The synthesis of run S11 stands, with its inverters, and the
flops keep the polarity of their RTL registers (commit de3ab62). What
was not tried: inverting only flops that the check could then pair by
some other means, and a third placement of S12 to measure the spread.
