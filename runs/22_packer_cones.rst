..
   ----------------------------------------------------------------
   22_packer_cones.rst: runs S15 to S25
   ----------------------------------------------------------------

=========================================================
Runs S15 to S25: Shorter Cones Without Changing the Ports
=========================================================

Run S14 (commit 0175c8f) left the worst register 104.2 ps of slack at SS
with ideal clocks and no wires, and 670 registers under 250 ps. Scan
flops, 30 ps of uncertainty and the wires of placement take 200 to 350
ps more, so every register should keep at least 250 ps in this run. Each
run below synthesized one commit with ``make synth`` and timed the
netlist with the same wireless script (SS libraries, ``lclk`` at
1,000 ps, ``scan_en`` and ``test_mode`` at 0, no output load).

Cause
=====

Most of the deep cones ran through the packer's start decision, 25
gates from ``queue_head`` to ``packer_ready``:

.. code-block:: text

   S14, 0175c8f
      56.2 v u_tlp_packer.queue_head[2]$_SDFF_PN0_/QN
     137.0 v _195138_/Y (BUFx4f)     head select of the options
     174.6 v _195141_/Y (OA222x2)
     409.6 v _195442_/Y (XNOR2x2)    header DWs of the options ahead
     541.3 v _196047_/Y (OA21x2)     short path fits
     699.5 ^ _196090_/Y (NAND2x2)    start
     887.3 v packer_ready$_SDFF_PN0_/D
     104.2   slack (MET)

The options were selected by head and fill level, their header DWs
summed, and the limits of the short path and of each start plan
subtracted from the beat width, all before the first compare with the
continuing TLP's count. The start then drove 164 header bits and 256
short header bits through their enables. Outside the packer, the lowest
start of the fabric intake's 64-bit masks was mapped to a chain of 17
AND gates and the tag allocator's period counter to 18 OR gates, while
the window map held a whole 52-bit add, the posted queue a pop, a ring
select and two adds before ``ph_valid``, and the flit receiver three
table lookups in series.

ABC appears to relax every cone towards its 650 ps target where its own
estimate leaves room, and its estimate falls short of this timing run.
A cone that is only rewritten in a shallower form is mapped back to a
chain: the first form of the intake change, a prefix OR of log
depth, came out as 16 AND levels (run S16). Each change therefore cuts
the cone with a register or takes work out of it.

Changes
=======

Every register added holds a value that the old logic derived in the
next cycle from registers. The packer's limits, offsets and option
selects, the intake's group flags and both counters' carries are
compared with that derivation by an assertion in every cycle of the
bench, and each assertion was seen to fail on a broken copy of its
logic. The table lists the changes in the order of their commits.

======= =================== ====================================================================
Commit  Unit                Change
======= =================== ====================================================================
7e3fc89 ``tlp_packer``      Start limits of each option (prefix, fit, line, header, end, room
                            and rest terms) registered a cycle ahead for every count taken and
                            both beat widths; header and short header loads taken off ``start``
e44d09f ``tlp_packer``      Continuing TLP's slide, read, index, header and release plans found
                            on both engines and selected by ``x`` last
817a5c4 ``tag_allocator``   Carry into the period counter's high half registered
e92cefb ``fabric_intake``   Lowest start and end searched in groups of 16 with registered group
                            flags
24f2ad1 ``posted_queue``    ``ph_valid`` found for both pop outcomes, ``ph_pop`` selecting last
a89a4b9 ``tlp_packer``      Start offset registered, one copy for each option and the short
                            path; continuing release found for both fetch outcomes
31292db ``window_map``      Low half of the limit and translation added in the write cycle
c3cc921 ``posted_queue``    Readiness for the ring slot and the written descriptor, the bypass
                            selecting last
40b0779 ``flit_receiver``   Last start and starts of the whole chain joined per entry DW in the
                            load stage
5f5fe18 ``tlp_packer``      Next options' entries picked by the short path before their limits
                            are added
3dbb6d7 ``posted_queue``    PHDR words keep the descriptor's last beat in bits 108 to 110
e800392 ``tlp_packer``      Option sources selected one-hot from registers, with a copy of the
                            select for the start decision's fields; release sums beside their
                            compare
870d18c ``window_map``      Write cycle adds bits 15:0 and bits 31:16 for both carries, the
                            update cycle bits 51:32
d805dd2 ``cpl_receiver``    Carry into the timeout counter's high byte registered
======= =================== ====================================================================

Commits 9e48db0 and ed484df had split the window map's adds at bits 22
and 20. Commit ca9d6b6 added the carry into bits 31:16 in the update
cycle, which made that cycle worse (run S25), and commit 32ebd4f
reverts it, so the RTL is that of d805dd2.

Results
=======

The table gives each run's worst register, the number of registers
under 250 ps, and the size of the netlist. Runs S16 and S18 timed
working trees between commits and are left out.

===== ======= =========== ====================================== ========= ========= ==========
Run   Commit  Worst slack Worst register                         Under 250 Cells     Area (um2)
===== ======= =========== ====================================== ========= ========= ==========
S14   0175c8f 104.2 ps    ``packer_ready``                       670       185,097   25,871.7
S15   7e3fc89 109.7 ps    ``u_fabric_intake.start_beat[1]``      332       -         -
S17   24f2ad1 192.9 ps    ``u_window_map.translation[0][50]``    104       187,043   26,138.8
S19   c3cc921 208.6 ps    ``ph_valid``                           44        187,360   26,162.9
S20   9e48db0 241.6 ps    ``pq_release_beats[1]``                1         187,278   26,159.0
S21   e800392 245.5 ps    ``pq_release_beats[0]``                3         187,301   26,162.4
S22   ed484df 231.1 ps    ``u_window_map.translation[0][51]``    21        187,489   26,174.4
S23   870d18c 238.5 ps    ``stat_timeout[13]``                   1         187,792   26,203.6
S24   d805dd2 233.2 ps    ``u_window_map.middle_limit[1][15]``   1         187,531   26,194.4
S25   ca9d6b6 187.3 ps    ``u_window_map.fabric_limit[2][52]``   95        187,211   26,154.6
===== ======= =========== ====================================== ========= ========= ==========

The next table gives the worst register of each group named in the
reports, in ps of slack (a dash marks a register that S14 did not have).

==================================== ======== ========
Register                             S14      S24
==================================== ======== ========
``packer_ready``                     104.2    337.6
``u_fabric_intake.start_beat``       125.2    391.2
``u_tlp_packer.header``              130.3    372.4
``u_tlp_packer.remaining``           137.2    267.5
``u_tag_allocator.period_count_q``   147.7    407.8
``pq_release_beats``                 159.5    262.6
``ph_valid``                         173.2    265.7
``cpl_buffer_release``               200.9    329.5
``u_window_map.translation``         216.2    > 412.8
``rx_cont_rotate``                   222.3    263.5
``u_tag_allocator.timeout_entry_q``  378.2    411.7
``u_tlp_packer.option_limits``       \-       252.1
``u_window_map.middle_limit``        \-       233.2
==================================== ======== ========

The ten worst registers of S24 are ``u_window_map.middle_limit[1][15]``
(233.2 ps), ``middle_translation[1][15]`` (250.3), ``middle_limit[1][16]``
(251.4), ``u_tlp_packer.option_limits[2][26]`` (252.1),
``middle_limit[1][14]`` (252.9), ``middle_translation[1][16]`` (259.1),
``option_limits[2][25]`` (262.4), ``release_seq[1]`` (262.6),
``pq_release_beats[2]`` (262.6) and ``rx_cont_rotate[0]`` (263.5).

ABC's mapping moves a cone by 10 to 25 ps between runs of nearly the
same RTL. Runs S21 and S22 differ only in the window map, yet
``option_limits`` went from 249.3 to 232.5 ps, and in S25 it fell from
252.1 to 226.9 ps with no packer change. A register within 20 ps of 250 ps
can therefore fall on either side of it.

Function
========

Every bench run passed after each commit, with 18.46 cycles for four
256-byte writes, 11 cycles of posted latency and 10 of completion
latency (11 in ``rxphase``), as in S14's RTL. The mutant run on commit
d805dd2 caught 29 of 30 drawn mutants and 20 of 20 control mutants, and
coverage reached 99.88% of lines and 99.18% of branches. The same
survivor was drawn on commits 9e48db0, ed484df and d805dd2: the flit
receiver's ``last_completion`` held at 1 after position 5 of its select,
so that a last start at DW6 counts as a completion. That value is read
only with a last start in the final DW of a beat, and the last start is
one-hot, so no port can show the mutant. The review run now sends a NOP
in the last DW of a beat followed by a DW that holds the tag of an
outstanding read (commit 61c00bb), which fails with ``last_completion``
held at 1 in the final position, but not with the drawn mutant.

Not run
=======

The goal of 250 ps is met by every register but ``middle_limit[1][15]``
of the window map (233.2 ps in S24). Placement and every later stage,
the gate-level bench, the rtl and equivalence checks and the four-state
reset check were not run on these netlists.
