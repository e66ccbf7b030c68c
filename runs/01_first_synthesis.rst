..
   ----------------------------------------------------------------
   01_first_synthesis.rst: first cell count and ISSUE_ENTRIES
   ----------------------------------------------------------------

==================================
Run S1: First Synthesis
==================================

The full block was synthesized at SS with the 1,000 ps clock from commit
5930f0d, once for each of three values of ``ISSUE_ENTRIES``, with
``make synth`` and 4 threads (about 6 minutes each). Yosys reported these
counts (``reports/synth_stat.txt``):

============== ========= ============= ======== ==========
ISSUE_ENTRIES  Cells     Area (um2)    Flops    Clock gates
============== ========= ============= ======== ==========
16             179,262   24,836        40,553   59
24             178,388   24,746        40,226   59
32             182,904   25,480        not read not read
============== ========= ============= ======== ==========

``ISSUE_ENTRIES`` stays at 24, the value that comes nearest 50,000 cells.
At 16 the arbiter is smaller, but the count moved by less than the scatter
of ABC's mapping. The block is far off its estimate of 50,000 cells at every
value, by a factor of about 3.6. No function was cut or padded to move the
count.

The count is set by storage that the specification requires. About 40,000
flops map to ``DFFHQNx1``, and each carries an inverter, because the only
flop with a Q output has no scan twin. The largest groups of flops are
these: the completion data buffer and slots (about 7,000), the posted flop
head and its descriptors (about 4,700), the outstanding and suspect vectors
(4,096), the packer windows (about 4,000), the two elastic buffers (about
4,200 with their capture registers), and the window registers (about 2,500).
A further 14,900 cells are ``BUFx2`` buffers that Yosys inserts for fanout.

The size check of sign-off allows 1.5 times the locked ceiling of 100,000
cells, buffers and ties aside. The logic cells (about 163,500) exceed it,
so the check will fail until the count falls, and the item is listed as
pending.
