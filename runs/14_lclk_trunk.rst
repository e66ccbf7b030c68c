..
   ----------------------------------------------------------------
   14_lclk_trunk.rst: run T5, an lclk trunk built by script
   ----------------------------------------------------------------

===========================================
Run T5: An lclk Trunk Built by Script
===========================================

In run T4 the tree builder gave the 920 leaf clock gates a shallower tree
than the free registers and took seven levels below the root buffer, for
485.2 ps of insertion and 128.6 ps of skew at SS. Run T5 builds the lclk
tree by script on the placement of run P7 (equal to that of P6), and
leaves only the RX clocks to the tree builder. The stage took 304 s at 4
threads, against 210 s for the T4 stage on the same placement.

Structure
=========

Every lclk register now hangs on a leaf: one of 1,371 leaf gates (the 59
gates of the RTL, each cloned for at most 20 registers within 24 um, width
plus height), one of 832 BUFx12f leaf buffers for the 21,199 free
registers (about 25 each), or a TX lane's own leaf buffers. The trunk
from the root buffer has five levels of BUFx12f, each splitting four
ways (1, 4, 16, 64 and 256 buffers). Each split is made across the axis
where the two halves' boxes are smallest, with 35 to 65 percent of the
sinks on each side, so that no leaf spans an SRAM; each node stands at
the middle of its children, moved to the nearest of its own leaves. The
two TX lane branches join the net that feeds the nearest lowest trunk
buffer, so the TX flops sit at the depth of the other registers. Each
SRAM clock pin (25 fF) takes a leaf of its own, upsized to BUFx24 or
ICGx5. The tree builder's repair of long clock wires is left off, since
it put a repeater into one branch of the trunk.

Figures
=======

The table gives ``scripts/clock_report.tcl`` on the tree stage's
database, on placement estimates with clock wires at M5's resistance, in
ps.

========================= ========= ========= ========= ========= =======
Figure                    T4, SS    T5, SS    T4, FF    T5, FF    Target
========================= ========= ========= ========= ========= =======
lclk insertion, latest    485.2     426.0     344.0     297.2     350
lclk insertion, earliest  356.6     325.3     231.9     213.2     -
lclk skew                 128.6     100.7     112.1     84.0      80
TX0 lag                   30.2      30.9      12.2      7.6       70
TX0 lead                  35.5      36.6      30.1      36.5      90
TX1 lag                   39.2      40.1      16.3      10.8      70
TX1 lead                  40.5      41.2      32.3      39.9      90
RX0 insertion             171.1     171.1     94.9      94.9      200
RX0 skew                  10.8      10.8      11.4      11.4      50
RX1 insertion             157.7     157.7     89.7      89.7      200
RX1 skew                  9.6       9.6       10.3      10.3      50
========================= ========= ========= ========= ========= =======

Arrivals at SS along the trunk: 78 ps at the root buffer's output, 145 ps
at the middle of the die, 171 ps after the first split, then 233 to 276,
260 to 318 and 297 to 369 ps at the three lower levels, and 325 to 418 ps
at the leaves. The skew comes mostly from nodes at uneven distances
around the SRAMs; the outputs of the lowest level alone spread 72 ps.

What did not work
=================

A first trunk with median cuts and nodes at the middle of their boxes
gave 350.9 to 444.0 ps (93.1 ps of skew); it shared leaves between SRAMs
and placed one leaf 78 um from its driver across the TAG SRAM. Moving
buffers off the straight path to equalize branch lengths made it worse
(369.4 to 456.8 ps), since equal lengths do not give equal delays on long
wires. SLVT in the trunk, leaf buffers and leaf gates gave 285.3 to
384.8 ps with about 100 ps of skew (a trial, not kept).

On the M5 estimate a repeated BUFx12f line costs about 0.65 ps/um at SS,
and the far corner lies about 380 um from the ``lclk`` pin, so about
250 ps of wire, 48 ps from the port to the root buffer and about 40 ps at
the leaf come to some 340 ps before any branching. The insertion target
at SS is therefore out of reach of an LVT tree on M5 with this floorplan;
a trunk on M6 and M7 (38% less resistance than M5) with its estimate
taken there, and balancing the lowest level by size, are the next steps.
Setup, hold and routing with this tree have not been run.
