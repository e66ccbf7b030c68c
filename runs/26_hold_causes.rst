..
   ----------------------------------------------------------------
   26_hold_causes.rst: runs T14 to T16, hold at the RX storage and SRAMs
   ----------------------------------------------------------------

==================================================
Runs T14 to T16: Hold at the RX Storage and SRAMs
==================================================

Each run took the same placed database of the current design through
the tree stage and its setup repair (``flow/cts.tcl`` and
``flow/cts_repair.tcl``, 4 threads). Hold was then listed at FF in
``func`` on the placement estimate, before any hold repair, with every
failing endpoint reported. Run T14 is the flow of commit 5512cd4, and
runs T15 and T16 carry the changes below. Run T16 is commit 63281f0.

1. Causes
=========

In run T14 the elastic buffer words of ``rx_ck1`` were clocked 102 ps
after the capture register that feeds them through one inverter. The
storage branch took two builder levels to each entry gate, and each
gate drove its 311 registers through three more. Every SRAM clock pin
hung on the nearest leaf of the register tree, upsized to BUFx24, so
the SRAM was clocked about 40 ps after the registers that launch its
inputs, against the macro's hold time of 50 ps.

2. Changes
==========

The tree builder is no longer used. The procedures are in
``flow/clock_taps.tcl``.

* RX storage. Each entry gate is cloned for each cluster of at most 20
  of its registers within 24 um (192 copies for lane 0 and 236 for lane
  1). The storage branch drives one root buffer in the middle of the
  storage block, which drives one leaf buffer for every 24 copies and
  pointer registers. Run T15 had no root buffer.
* SRAM clocks. Each SRAM gets a tap buffer (BUFx16f) beside a buffer
  of the trunk net nearest to its clock pin, at each trunk level in
  turn, timed after the trunk sizing. The lowest level where every input
  meets hold with 15 ps to spare is kept, unless setup into or out of
  the SRAM at SS would then fall below zero. Run T15 measured the
  distance from the macro's middle rather than from its clock pin, so
  its taps of the tall macros were far off.

3. Results
==========

The table gives the failing hold endpoints at FF before hold repair,
with the worst slack in ps.

================================== ============== ============== ==============
Group                              T14            T15            T16
================================== ============== ============== ==============
``rx_ck1`` storage words           2,253, -63.8   1,556, -36.4   1,353, -45.3
``rx_ck0`` storage words           1,241, -55.0   1,841, -40.9   838, -49.2
``lclk`` scan SI hops              1,224, -48.0   1,112, -49.5   1,087, -39.7
``lclk`` other D pins              1,158, -34.0   1,315, -41.8   1,029, -29.7
``lclk`` SRAM inputs               535, -42.0     207, -96.3     33, -29.3
Other                              1, -3.9        1, -0.7        4, -25.0
All                                6,412, -63.8   6,032, -96.3   4,344, -49.2
================================== ============== ============== ==============

The next table gives setup after the repair, the clock report on the
placement estimate and the stage times.

================================== ============== ==============
Figure                             T14            T16
================================== ============== ==============
Setup WNS at SS                    -56.8 ps       -53.1 ps
Setup TNS at SS                    -1.25 ns       -1.55 ns
Failing setup endpoints            91             112
RX capture insertion at SS, 0/1    172.5/158.6    141.2/140.9
RX capture skew at SS, 0/1         9.2/9.6        9.2/9.5
RX capture insertion at FF, 0/1    94.9/89.1      82.4/81.7
RX capture skew at FF, 0/1         9.8/10.0       9.9/10.1
``lclk`` insertion at SS           347.4 ps       353.8 ps
``lclk`` skew at SS, SRAMs in      73.2 ps        145.2 ps
``lclk`` skew at FF, SRAMs in      56.3 ps        94.7 ps
Cells after the tree stage         188,349        188,486
Cells after the repair             188,733        188,966
Tree stage                         209 s          399 s
Repair                             418 s          484 s
================================== ============== ==============

Run T15 took 408 s and 515 s. The tap trials take about 190 s of the
tree stage.

4. SRAM taps
============

Eight of the nine SRAMs now meet hold before repair or miss it by at
most 16.8 ps (535 failing inputs in T14, 33 in T16). The TAG macro cannot move earlier: it is the only SRAM with
a setup path into it near zero (6.3 ps at SS in T16, 4.1 ps in T14), so
it keeps the lowest tap and misses hold by 29.3 ps. The taps of PDAT2
and PDAT3 went to the root net, because no lower level reached the
margin. They arrive about 130 ps before the latest flop at SS, so the
clock report's ``lclk`` skew, which counts the SRAM clock pins, fails
(the earliest sinks are ``g_pdat[2]`` at 208.6 ps and ``g_pdat[3]`` at
221.3 ps):

.. code-block:: text

   u_posted_queue.g_pdat\[2\].u_pdat.u_macro
     lclk_trunk_3_0_0_0     level 5  FF  203.3 ps  hold  -35.4
     lclk_trunk_3_0_0       level 4  FF  185.3 ps  hold  -13.3
     lclk_trunk_3_0         level 3  FF  195.3 ps  hold  -23.0
     lclk_trunk_3           level 2  FF  217.1 ps  hold  -47.2
     lclk_clock_branch      level 1  FF  130.5 ps  hold   52.2  kept

A tap need not lead by more than its margin. The next step is to take
the level 4 tap where it misses by a few ps, and let the hold stage pad
that. The ``lclk`` insertion at SS rose by 6.4 ps to 353.8 ps, over
350 ps. This has not been traced.

5. RX storage
=============

The storage words still miss hold by up to 49.2 ps, because the new
tree is slow rather than deep. Run T16's worst path:

.. code-block:: text

    45.55 ^ rx0_storage_clock_branch/Y (BUFx16f)
    78.06 ^ rx0_storage_root/Y (BUFx16f)          16 leaves, 72.0 fF
   121.26 ^ rx0_storage_leaf15/Y (BUFx12f)         13 copies, 35.1 fF
   151.78 ^ u_rx_lane0.g_entry[3].u_entry_gate.u_icg_leaf22/GCLK (ICGx5)
   152.90 ^ u_rx_lane0.g_entry[3].word_q[55]$_DFF_P_/CLK
           -49.19 slack (VIOLATED)

The capture register is clocked at 66.5 ps. The root and leaf nets
carry 72 and 35 fF, and most of that is wire: each leaf cluster spans
copies over much of the storage block, and each ICG clock pin is
2.5 fF. In run T15 the leaf took 76 ps with no root buffer. The storage
tree needs leaf clusters bounded in span, as the copies are, and its
total insertion should be checked against the capture branch while it
is built. The capture insertion at SS fell by 17.7 and 31.3 ps in T16
with the capture branch unchanged. This has not been traced.

Not checked in these runs: hold repair, global route, the shift mode,
and the sign-off ``clocks`` check. That check measures each register
against its clock's mean and would now see the SRAM taps' lead.
