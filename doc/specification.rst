..
   ----------------------------------------------------------------
   specification.rst: function, pipeline, clocking and floorplan
   ----------------------------------------------------------------

=================================
Tully-TLP Block Specification
=================================

``tully_tlp`` is the PCIe 6.0 flit-mode request generator of one x8 link.
It turns fabric loads and stores into memory read and write TLPs, sends the
completions of the completer neighbor in the same TLP stream, and returns
read data from the link to the fabric. The block is flat, runs at 1.0 GHz in
ASAP7, and holds about 50,000 cells and nine SRAM macros. The chip carries
one instance for each x8 half of the host port.

The ports, registers, flit and header layout, write splitting, DLLP format,
order rules and reset effects seen at the ports are given in the Tully-TLP
Interface Specification. This document gives the design behind them.

1. Function and Data Flow
=========================

Requests enter at the west edge and TLPs leave at the east edge. A request
is registered, matched against the eight windows, and split into posted
writes and non-posted reads. Configuration packets program the windows and
the control registers on the same port. Writes are broken into TLPs by the
write-splitting rule (Tully-TLP Interface Specification, section 3.4).

A posted TLP goes straight into the flop head of the posted queue while the
posted SRAMs hold nothing, and into the SRAMs only when the head is full.
The SRAMs refill the head with priority over new writes, and ``req_ready``
is 0 in those cycles. A 1RW macro gives one access a cycle, so the four
payload macros move 64 bytes a cycle in one direction only, and a stream at
link rate would need both directions. The flop head of eight beats holds the
TLP being sent and the next one. Read headers use the same scheme, with the
non-posted window as their head.

The issue arbiter picks at most one TLP a cycle from the posted head, the
non-posted window and the completion slots. The packer builds the flit-mode
header, rotates the payload to its DW position, packs TLPs back to back into
flits, and splits each 64-byte beat over the two TX lanes.

Completions flow east to west. Each RX lane is captured on its own clock by
its pins and passes an elastic buffer into ``lclk``. The flit receiver reads
both lanes in lockstep, removes the flit overhead, finds TLP boundaries at
line rate, passes flow control DLLPs to the credit tracker, and hands
completion headers and payload to the completion receiver. The completion
receiver looks up the tag, computes the response offset, aligns the payload
to 64-byte beats and drives the response port, which has no backpressure.

2. Units
========

Every unit is one module file. Wrappers hold each SRAM, clock gate, clock
mux, clock inverter and synchronizer, and every SRAM is the kit macro at its
full size. The units are listed below.

================== ========================================================= ======================
Unit               Function                                                  Storage
================== ========================================================= ======================
``fabric_intake``  Request register, configuration registers, read error     Flops
                   responses, write splitting, posted and read hand-off
``window_map``     Eight windows with fabric base and size, PCIe base, TC,   Flops
                   requester ID, RO, IDO and enable
``posted_queue``   Posted headers and payload, flop head of 8 beats and      PHDR 1 x 256x128,
                   4 headers, SRAM spill                                     PDAT0-3 4 x 256x128
``np_queue``       Read headers, the non-posted window in flops              NPH0-1 2 x 128x64
``cpl_slots``      16 completion headers, grant of the oldest ahead of the   Flops
                   pick, 8-beat data buffer
``issue_arbiter``  One-cycle pick from the posted head, the non-posted       Flops
                   window and the completion slots
``credit_tracker`` PH, PD, NPH, NPD, CplH and CplD limits and consumed       Flops
                   counts
``tag_allocator``  Fresh-tag counter and free list, tag state with a         TAG 1 x 2048x39,
                   2-entry write buffer, outstanding and suspect vectors,    FREE 1 x 256x128
                   completion timeout sweep
``tlp_packer``     Flit-mode headers, DW rotator, flit assembly, lane split  Flops
``tx_lane`` (x2)   Output register at the pins and the forwarded clock       Flops
``rx_lane`` (x2)   Capture register on ``rx_ckN``, 8-entry elastic buffer    Flops
``flit_receiver``  Lane pairing, framing, TLP boundaries (up to 6 a beat),   Flops
                   DLLP extraction, resume after a lane reset
``cpl_receiver``   Completion queue, error queue, tag lookup, offset,        Flops
                   payload alignment, response register
================== ========================================================= ======================

The non-posted window holds ``max(8, ISSUE_ENTRIES - 16)`` entries. The
arbiter sees these and the oldest ``ISSUE_ENTRIES`` minus that many
completion slots, besides the posted head. ``ISSUE_ENTRIES`` is 24, so the
window holds 8 reads and all 16 completion slots are visible. Any value from
16 to 32 is accepted, and 16 completion slots are stored at every value.

3. Pipeline and Performance
===========================

3.1 Posted write latency
------------------------

A posted write is timed from the handshake of its last request beat (cycle
0) to the first byte of its header at the TX pins. The stages below apply
without contention, with the posted SRAMs empty and the link idle.

===== ======================================== ==============================
Cycle Stage                                    Unit
===== ======================================== ==============================
1     Intake register                          ``fabric_intake``
2     Window compare, packet context           ``window_map``, ``fabric_intake``
3     Window select and translated page        ``window_map``
4     Write split, header descriptor register  ``fabric_intake``
5     Header into the flop head                ``posted_queue``
6     Issue pick, grant register               ``issue_arbiter``
7     Start decision, header build             ``tlp_packer``
8     Payload fetch                            ``tlp_packer``
9     DW rotate and flit assembly              ``tlp_packer``
10    Lane split and west-to-east wire stage   ``tlp_packer``
11    TX output register                       ``tx_lane``
===== ======================================== ==============================

The header of a one-beat write is at the pins in cycle 11, against a limit
of 12 cycles. In a write of two to four beats the window is compared and
selected while the later beats arrive, so its header is at the pins in
cycle 10 after its last beat. The bench's latency run measures both.
Completer data is fetched into the ``cpl_slots`` buffer before its
completion can be picked, so a completion joins the packer like posted
payload.

3.2 Completion latency
----------------------

A completion is timed from its first beat at the RX pins (cycle 0) to
``rsp_valid`` with its first data. Cycles 1 and 2 are on ``rx_ckN``, which
has the frequency of ``lclk`` at an unknown phase.

===== =================================== ================== ==========
Cycle Stage                               Unit               Clock
===== =================================== ================== ==========
1     Capture register                    ``rx_lane``        ``rx_ckN``
2     Elastic buffer write                ``rx_lane``        ``rx_ckN``
3-5   Write pointer synchronizer          ``rx_lane``        ``lclk``
6     Buffer read, lanes paired           ``flit_receiver``  ``lclk``
7     Deframe and header parse            ``flit_receiver``  ``lclk``
8     TAG address register                ``cpl_receiver``   ``lclk``
9     TAG data register (estimate)        ``tag_allocator``  ``lclk``
10    Offset and data alignment           ``cpl_receiver``   ``lclk``
11    Response register                   ``cpl_receiver``   ``lclk``
===== =================================== ================== ==========

The synchronizer takes two or three ``lclk`` cycles by phase, so the
latency is 10 or 11 cycles, against a limit of 12. The TAG read fits cycle
9 by the typical-only SRAM view, so that stage is an estimate. The first 64
payload bytes of a completion can reach into the next two RX beats. These follow
back to back and are parsed while the tag state is read, so they add no
cycle. A gap in the RX beats adds its own length.

3.3 Write throughput
--------------------

Four 256-byte writes must leave in 19 cycles, flit overhead included. A flit
is 4 cycles and carries 236 TLP bytes. A write with every byte enabled has a
16-byte header, and one with a partial first or last DW carries OHC-A1 and
a 20-byte header. Both cases are derived below.

======================== ======================== ======= ====== =====
Writes                   TLP bytes                Flits   Cycles Limit
======================== ======================== ======= ====== =====
4 x 256 B, 16 B header   4 x (16 + 256) = 1,088   4.610   18.44  19
4 x 256 B, 20 B header   4 x (20 + 256) = 1,104   4.678   18.71  19
======================== ======================== ======= ====== =====

The figures hold only when TLPs straddle flits with no gap and the arbiter
never leaves the packer idle. The fabric delivers a write in 4 cycles and
the link drains one in 4.61, so in a long stream the head fills and later
writes pass through the payload SRAMs. Refills then take 59 of every 64
bytes of macro bandwidth, which keeps the head full. The workload run
measures the figure as ``cycles_per_four_writes``, and the latency run
reports ``posted_latency_cycles`` and ``completion_latency_cycles``.

3.4 Read rate and the TAG port
------------------------------

The TAG macro is written once for every read issued and read once for every
completion. A 64-byte read gets one completion, so it needs two port cycles,
and 64-byte reads are limited to one every two cycles. This is a stated
limit of the block. The arbiter enforces it, because a read is not eligible
in the cycle after a read grant. The intake keeps up with this rate, since a
one-beat packet leaves the packet context two cycles after it entered.

Reads are multiples of 64 bytes on 64-byte boundaries, so every successful
completion carries at least 64 bytes. With its 3-DW header it is at least
19 DW. A beat holds 16 DW, so at most one such completion starts in a beat,
and on average at most one arrives every 1.19 cycles (one every 1.29 cycles
over whole flits). Lookups for completions with data therefore use at most
84% of the port cycles. Lookups win over state writes, which wait in the
write buffer (section 4.2).

4. Tags
=======

4.1 Tag and tag state
---------------------

A tag is 14 bits. Bits 10:0 are the index of one of 2,048 entries and bits
13:11 are its generation. Every 14-bit value is a legal tag. The TAG macro
holds one state word per index, laid out as below.

======= ================= =====================================================
Bits    Field             Description
======= ================= =====================================================
15:0    Return ID         ``req_id`` of the read
27:16   Byte count        Bytes requested, 0 meaning 4096
30:28   Generation        Generation of the tag as issued
32:31   Epoch             Timeout epoch at allocation
38:33   Reserved          Zero
======= ================= =====================================================

Two 2,048-bit vectors in flops go with the macro. The outstanding vector is
set at allocation and cleared at release. The suspect vector marks reads
that were outstanding when an RX lane reset ended (section 4.5). Releasing
a tag in any way clears both bits.

4.2 Allocation and free list
----------------------------

After ``lrst_n`` a fresh-tag counter hands out indices 0 to 2047 with
generation 0. Once it is used up, tags come from the free list, a FIFO in
the FREE macro. FREE stores eight 14-bit tags in each 128-bit word (112 bits
used), so its 256 words hold all 2,048 tags and the list cannot overflow.
Released tags are written eight at a time and read back a word at a time,
so each side uses the macro at most once every eight tags. The FIFO order
also delays the reuse of a tag for as long as other tags are free.

The allocator offers ``tag_next`` with ``tag_available`` when a tag is ready
and the state write buffer has room. A read grant takes the tag in the
cycle after the pick, and the offer is renewed one cycle later. The state
word of a new read waits in a 2-entry write buffer until the port is free.
The completion path searches this buffer together with the macro, and read
issue stops while the buffer is full.

4.3 Lookup and release
----------------------

A completion's tag index is registered as the TAG address in cycle 8 and
its state word in cycle 9. The completion is accepted only when the index is
outstanding and its generation equals the stored generation. Otherwise it is
dropped and counted in ``STATUS[15:0]``. The response offset is the stored
byte count minus the completion's Byte Count, plus the position of the beat
in the payload (Tully-TLP Interface Specification, section 5).

A read is released when its last completion arrives (Byte Count equal to
the payload length), when a completion with a status other than SC arrives,
or when it times out. Its final response carries ``rsp_last``, and
``rsp_error`` unless it ended well and is not suspect. The outstanding and
suspect bits are cleared and the tag is pushed to the free list. A timeout
also advances the generation by one (mod 8) before the push, so a late
completion of the old read cannot match the next read on that index.

4.4 Completion timeout
----------------------

A global 2-bit epoch advances every ``TIMEOUT`` period (``lclk`` cycles),
and each read stores the epoch at allocation. The sweep reads TAG in port
cycles that neither a lookup nor a state write needs, one index at a time.
An outstanding read whose age (current epoch minus stored epoch, mod 4) is 2
or 3 is timed out. Its final response carries ``rsp_error``, and the event
is counted in ``STATUS[47:32]``.

A read sent in epoch e reaches age 2 between one and two periods after it
was sent, and stays at age 2 or 3 for two periods. The sweep must visit it
in that time. One pass starts at index 0 at each epoch step, and a full pass
takes 2,048 port cycles. ``TIMEOUT`` is at least 8,192 cycles. When a pass has
not finished by the middle of its period, the sweep takes the TAG port ahead
of state writes, so read issue waits, until the pass completes. Lookups keep
their priority, and they are bounded by the reads outstanding. The read then
ends between one and three periods after it was sent (1.05 ms to 3.15 ms at
the reset value of 2^20 cycles).

4.4.1 Hazards between lookup, allocation and sweep
---------------------------------------------------

The tag pipeline model (section 11) found three hazards, each closed by a
rule below.

* The outstanding bit and the write-buffer bypass are read in the TAG
  data-register cycle (cycle 9), not in the address cycle. A lookup that
  reads TAG in the cycle in which a new read takes the same index would
  otherwise see the outstanding bit of the new read together with the old
  state word.
* The sweep uses the same data-stage bypass and outstanding check, so it
  never times out a read granted in the cycle of its TAG access.
* A write-buffer entry leaves only at the end of the cycle in which it is
  written to TAG, and the newest matching entry wins.
* Allocating an index cancels a lookup or sweep read of the same index made
  in the same cycle. The lookup is then dropped and counted as not
  outstanding, and the sweep skips the index for that pass.
* The epoch advances only when ``TIMEOUT`` has elapsed and the sweep has
  finished a whole pass since the last advance, so the 2-bit age cannot wrap
  past a read that the sweep has not yet visited.

Further rules of the pipeline are these. A release in the cycle in which
the RX lanes resume clears the suspect bit, and the suspect copy leaves out
a read granted in that cycle. A lookup for a completion with data goes
before one from the error queue. The FREE port reads before it writes.
Released tags in a partly filled FREE word are not handed out until the word
is written, so up to seven released tags can sit idle.

4.5 RX lane reset and suspect reads
-----------------------------------

Completions in the flits that an RX lane reset drops are not replayed by the
link controller. When both lanes resume, the flit receiver pulses
``rx_resume`` and the outstanding vector is copied into the suspect vector.
A suspect read that still receives its last completion ends with
``rsp_error`` on that last data beat. A suspect read whose last completion
was lost ends by the timeout. Either way it gets one final response, and
its tag returns to the free list.

4.6 Error queue
---------------

Completions without data carry an error status and cannot be stalled, so
they enter an error queue of 40 entries, which takes up to six a beat. A
12-byte completion is 3 DW and a beat is 16 DW, so six can start in one beat
(at DW 0, 3, 6, 9, 12 and 15). Six can also end in one beat, when the first
began two DWs before it. A flit holds 19.7 of them in its 236 TLP bytes, so
over whole flits they arrive at up to 4.92 a cycle.

The queue drains through one tag lookup a cycle, in the cycles that no
completion with data needs. At most 40 dataless completions end in the 8
beats of two flits (118 TLP DW at 3 DW each, and one begun earlier). The
first lookup is made two cycles after the beat that brought the first of
them, and the entry that a lookup frees takes completions from the next
beat on, so only 5 lookups make room before the last beat arrives and such
a burst needs 35 entries. Entry n of the queue is placed in bank n mod 8,
so that the completions of one beat go to different banks, and the depth
is a multiple of 8. The 40 entries hold two full flits of dataless
completions without counting on the drain. A longer flood overflows. A
completion that finds the queue full is dropped and counted in
``STATUS[31:16]``, and its read is ended by the timeout with ``rsp_error``.
Every read thus gets exactly one final response and no tag is lost.

A lookup that ends a read with an error places the read's return ID in a
link error queue of 9 entries, which sends one error response a cycle while
no completion data is returned (Tully-TLP Interface Specification, section
4.2). The error queue looks up its next tag only while its own results,
counted from the lookup until their responses are sent, leave 5 entries
free for completions with data, which cannot wait. When every lookup hits,
4 such results are counted at once, so the error queue still drains one a
cycle.

5. Issue and Ordering
=====================

5.1 Posted sequence numbers
---------------------------

Every posted TLP gets the next posted sequence number when it enters the
posted queue, and the retire count advances when a posted TLP is granted.
The posted TLPs still queued occupy the numbers from the retire count to
the newest number. A number outside that range has been passed. This test
stays right through wraparound, because at most 260 posted TLPs are queued
(256 in PHDR and 4 in the head), so a counter of 9 bits or more cannot
alias.

5.2 Wait-for numbers
--------------------

Each read records the posted number that it must wait for when the intake
hands it to the non-posted queue, in port order. A completion with RO
records it at arrival. A completion without RO records it once every write
packet taken at the request port in an earlier cycle has been split,
because splitting a packet can take far longer than the completion path.
Until then it waits in arrival order, and its Completer ID is matched
against the windows when it records its number. A completion that arrives
while a configuration write taken in an earlier cycle has not executed is
ordered as one without IDO, because that write can still change the
requester IDs and the floor. The completion never waits for the
configuration write itself, which can wait in the intake behind a read.
The numbers are as follows.

* A read without IDO, and a completion with neither IDO nor RO, waits for
  the newest older posted TLP.
* A read with IDO, and a completion with IDO but not RO, waits for the
  newest older posted TLP whose requester ID equals its own (for a
  completion, its Completer ID). The newest number is
  taken over every window that carries that ID, so two windows sharing one
  requester ID are ordered as one requester.
* A completion with RO waits for none.

A configuration write that changes a window's ``REQUESTER_ID`` records the
newest posted number as the floor. Every IDO read or completion that
records its number later also waits for the floor. Requests that recorded
their numbers before the change keep them.

5.3 Eligibility and pick
------------------------

A candidate is eligible when all of the following hold:

* it is valid, and a completion has all its data in the ``cpl_slots``
  buffer,
* its wait-for number has been passed,
* a completion has no older completion in the slots with the same Requester
  ID and tag,
* its credits are available (section 5.4),
* a read has a tag available, and the previous cycle held no read grant,
* the packer asserts ``packer_ready``.

The posted head waits for nothing but its credits, so it may always pass
reads and completions. Among the eligible candidates the oldest wins.
Eligibility bits are registered in the cycle before, the pick is made from
them, and the grant is registered, so the decision takes exactly one cycle and TLPs
can issue back to back.

The completion slot grant runs ahead of the pick. The oldest completion
that has not been granted is granted to the neighbor once no beat of an
earlier grant is still due and the 8-beat buffer has room. Its data
returns 2 cycles after the grant, one beat a cycle, and it becomes eligible
when the last beat is held.

5.4 Credits
-----------

The credit tracker keeps a limit and a consumed count for PH, PD, NPH, NPD,
CplH and CplD. Header counters are 12 bits and data counters 16 bits, which
covers the largest advertised value at a scale of 16. The tracker keeps the
available credits (limit minus consumed) and wraps them at the field width
of the scale that the InitFC fixed (8, 10 or 12 bits for headers, 12, 14 or
16 bits for data), so a limit that wraps in the link partner's field after
4,096 data credits at a scale of 1 is followed exactly. A TLP takes one header
credit and one data credit per 16 bytes of payload. A read takes one NPH
credit, and NPD is never consumed.

After ``lrst_n`` every type is uninitialized and issues nothing. The first
InitFC1 or InitFC2 of a type sets its header and data limits, scaled by
HdrScale and DataScale. An advertised 0 makes that field infinite, and
infinite fields never block. Later InitFCs are ignored. An UpdateFC sets
the limit of an initialized, finite field. A TLP needing N credits of a
W-bit field may issue when (limit - (consumed + N)) mod 2^W is at most
2^(W-1). The DLLP format is given in the Tully-TLP Interface Specification,
section 3.5.

Credits taken by a grant are counted before the next pick. The consumed
count is updated at the edge after the grant register is loaded, so the
eligibility bits of the next pick cannot yet include that grant. In the
cycle after a grant, candidates of the granted credit type therefore need
room for themselves plus the largest TLP of that type (one header credit,
16 data credits). This delays issue by at most one cycle when the credits
are nearly used up, and never oversteps a limit.

6. Error Handling
=================

Each error condition is answered in exactly one way, as listed below.
Counters are in the ``STATUS`` register (Tully-TLP Interface Specification,
section 2.1).

========================================= ====================================================
Condition                                 Action
========================================= ====================================================
Read matches no window                    One response with ``rsp_error``, no TLP, counted
                                          in ``STATUS[63:48]``
Write matches no window                   Dropped, counted in ``STATUS[63:48]``
Read crosses a 4 KB boundary              One response with ``rsp_error``, no TLP, counted
Write crosses a 4 KB boundary             Split at the boundary into two TLPs
Read over Max_Read_Request_Size, or       One response with ``rsp_error``, no TLP, counted
``req_len`` of 0
Completion index not outstanding          Dropped, counted in ``STATUS[15:0]``
Completion generation differs             Dropped, counted in ``STATUS[15:0]``
Repeated completion after release         Dropped as not outstanding, counted in
                                          ``STATUS[15:0]``
Error queue full                          Dropped, counted in ``STATUS[31:16]``, the read
                                          ends by timeout
Completion status other than SC           Final response with ``rsp_error``, tag released
Read outstanding too long                 Final response with ``rsp_error``, tag released
                                          with the next generation, counted in
                                          ``STATUS[47:32]``
========================================= ====================================================

Window bases and sizes are 4 KB aligned, so translation keeps every address
at its offset within a 4 KB page. A repeated completion that arrives after its tag has been
given to a new read with the same generation cannot be told from a
completion of that read. The FIFO free list delays such reuse until every
other free tag has been used.

7. Resets
=========

Each domain has its own reset pin, asserted asynchronously and released
through a synchronizer two edges of its own clock after the pin rises. All
other flops use synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. In the ``lclk`` domain every unit takes its reset from
a registered copy of the synchronizer output placed beside the unit, since
one net to about 40,000 flops does not settle within a cycle across the
die. All copies release on the same edge, three edges after ``lrst_n``
rises. ``req_ready`` and ``cpl_hdr_ready`` also follow reset synchronizers of
their own, placed by their ports, so they fall as soon as the pin is
asserted without waiting for the copies. The effects at the ports are given in the Tully-TLP
Interface Specification, section 6. A reset of each domain alone behaves as
follows.

``lrst_n``
   It is asserted only together with a link reset, after which the link
   controller runs flow control initialization again. Every queue, tag,
   credit and window is cleared, both elastic buffers are held, and no port
   accepts a transfer. In the first cycle after the reset ends,
   ``req_ready`` and ``cpl_hdr_ready`` are 1. A configuration write in that
   cycle takes effect. A memory read in that cycle is answered with
   ``rsp_error`` and a write is dropped, because every window is disabled.
   No TLP is sent before the InitFC of its type, and the receiver starts at
   the first flit start. An ``lrst_n`` with the link still up is not
   supported, because the fresh-tag counter would restart under old
   completions.

``rx_rst0_n``
   Lane 0's capture register and elastic buffer are cleared, and beats that
   arrive while the lane is in reset are lost. The flit receiver drops the
   flit in progress on both lanes and discards both lanes while either is in
   reset. It resumes both at the first flit start that they present
   together, pairing flit-start beats that reach it within two ``lclk``
   cycles of each other. A flit start that waits longer for its partner is
   dropped from its own lane alone, because the other lane may already hold
   the start of the next flit. The receiver skips the leading DWs that
   ``ctrl[7:2]`` marks as the continuation of a lost TLP. A beat in the first ``rx_ck0`` cycle
   after the reset ends is captured. It starts the resumed stream if it is
   the first beat of a flit and lane 1 presents the same flit start,
   otherwise it is discarded. Reads outstanding at the resume become
   suspect. Credits, tags and the TX lanes are not touched. A lost UpdateFC
   only delays the return of credits, because the next UpdateFC carries the
   whole limit.

``rx_rst1_n``
   The same for lane 1.

The elastic buffer of a lane is held in reset while either of its domains
is. The crossings are the elastic buffers, the reset synchronizers and the
lane status synchronizers only.

8. Clocks and Test
==================

8.1 Clocks
----------

The block has one main clock, two RX lane clocks, two forwarded TX clocks
and a scan clock, as listed below. Uncertainty is 30 ps for setup and 10 ps
for hold.

=========== ================================= ======= ===========================
Clock       Source                            Period  Tree target
=========== ================================= ======= ===========================
``lclk``    Link controller, east edge center 1.0 ns  Insertion at most 350 ps,
                                                      skew at most 80 ps
``rx_ck0``  Forwarded with RX lane 0          1.0 ns  Capture insertion at most
                                                      200 ps, skew at most 50 ps
``rx_ck1``  Forwarded with RX lane 1          1.0 ns  As ``rx_ck0``
``tx_ck0``  ``lclk`` inverted at TX lane 0    1.0 ns  Pin window, section 8.2
``tx_ck1``  ``lclk`` inverted at TX lane 1    1.0 ns  Pin window, section 8.2
``scan_ck`` South edge, shift mode only       10 ns   None
=========== ================================= ======= ===========================

``lclk`` passes a clock mux beside its pin, where ``test_mode`` selects
``scan_ck``, and then a balanced tree with clock gates (ICG with the test
pin on ``scan_en``): one each for the posted head and the window registers,
and one for each entry of the completion slots, the NP window and the
intake collectors, 59 in all. The mux drives one root buffer beside it.
In the layout each clock gate is cloned, one copy for each cluster of at
most 20 of its registers, placed in the middle of its cluster; every copy
has the gate's own enable and test enable, so each register is gated as in
the RTL, and the copies sit at the leaves of the tree beside the leaf
buffers of the free registers. Each SRAM input needs about 50 ps of hold
(estimate), so each SRAM clock pin is driven by a tap buffer of its own on
the trunk rather than by a leaf. The tap is taken at the lowest trunk level,
or at the level above it where every input of the SRAM then meets hold at
FF with 15 ps to spare, and never where it would take the setup slack into
or out of the SRAM at SS below zero. A higher tap would put the SRAM clock
ahead of the registers by more than the tree's skew allows. Where neither
level meets hold, the hold stage adds delay cells in the pin channels. ``rx_ck0`` and ``rx_ck1`` share the source of ``lclk`` at
an unknown phase and are treated as asynchronous to it.

8.2 TX clock forwarding
-----------------------

``tx_ckN`` is made by a wrapped clock inverter on the same branch as the
lane's output flops, beside the ``tx_ckN`` pin at the center of its lane
group. The branch is a clock buffer of its own in the middle of the lane's
pin group, which drives one leaf buffer for each cluster of at most 24 of
the 264 output flops and the inverter. A delay matched to the output flop's clock-to-output follows the
inverter. Data changes after the rising edge of ``lclk``, so the rising edge
of ``tx_ckN`` comes half a period later, in the middle of the bit.

Every bit must be stable 400 ps either side of the ``tx_ckN`` edge at the
pins. Let D be the data path delay minus the clock path delay, both from the
shared leaf, in ps. The setup side needs 500 - D >= 400 + 30, and the hold
side needs 500 + D >= 400 + 10. Data may therefore trail the clock by at most
70 ps and lead it by at most 90 ps. The target is data about 10 ps ahead,
the center of that window, which leaves 80 ps each way. Without the matched
delay an SDFH clock-to-output of about 70 ps against an inverter of about
18 ps leaves data 55 ps behind at SS, and 64 ps with OCV.

8.3 RX capture
--------------

``rx_ckN`` passes its own clock mux beside its pin, which drives two
clock buffers: one with a tree of two levels (a leaf buffer for each
cluster of at most 24 flops) to the lane's capture register beside
the lane's pins, and one for the elastic buffer's entry gates and
pointers. Each entry gate is cloned, one copy for each cluster of at most
20 of its registers within 24 um, and the storage buffer drives a root
buffer in the middle of the storage block, which drives one leaf buffer
for each cluster of at most 24 copies and pointer registers. Data is
center aligned and stable
300 ps either side of the ``rx_ckN`` edge at the pins. With capture
insertion between 150 and 200 ps (skew 50 ps), the hold side is the tight
one. It keeps 300 - 200 - 10 = 90 ps, less 10 ps of OCV on the clock path,
so about 80 ps remain before the pin-to-flop wire and the flop's own hold
time. The setup side keeps about 420 ps.

8.4 Crossings
-------------

Each crossing is bounded by ``set_max_delay`` of 1.0 ns with hold checks
cut, and no clock groups are used. The elastic buffers use Gray pointers
and two-flop synchronizers. A beat spends three to four cycles in its
buffer, and lane pairing can hold it up to two more, so 8 entries leave
margin.

8.5 Scan and modes
------------------

Scan has 16 chains, each within one clock domain: 12 on ``lclk`` and 2 on
each RX lane. No chain ends on the first stage of a synchronizer. Scan
flops are SDFH, swapped in after the floorplan and stitched by location
after global placement. ``scan_en`` and ``test_mode``, which are constant
in each mode, are given buffer trees in the clock tree stage (at most 24
and 8 loads a buffer), since timing repair leaves constant nets alone.
Two modes are timed.

========= ============= =========== =====================================
Mode      ``test_mode`` ``scan_en`` Clocks
========= ============= =========== =====================================
``func``  0             0           ``lclk``, ``rx_ck0-1``, ``tx_ck0-1``
``shift`` 1             1           ``scan_ck`` at 100 MHz
========= ============= =========== =====================================

The lane report gives, from extracted parasitics at SS and FF, the pin
window of each TX lane and the capture insertion and skew of each RX lane
against the targets above.

9. Floorplan
============

9.1 Core size
-------------

The core is a rectangle 1.3 times taller than wide, sized at RTL freeze
for 56% utilization (cells and macros over the core, after scan
replacement). The macro sizes are taken from the kit LEF.

====================== ================== ===== ==============
Macro                  Size (um)          Count Area (um2)
====================== ================== ===== ==============
``fakeram_256x128``    16.72 x 84.0       6     8,426.9
``fakeram7_2048x39``   20.33 x 166.6      1     3,387.0
``fakeram7_128x64``    16.72 x 21.6       2     722.3
Total                                     9     12,536.2
====================== ================== ===== ==============

With the estimate of 10,000 um2 of cells, the core is (10,000 + 12,536) /
0.56 = 40,243 um2. Its width is the square root of 40,243 / 1.3, about
175.9 um, and its height about 228.7 um. Macros take 31% of the core and
cells 25%. The floorplan script derives every position from the core size
and the LEF widths, so the figures below move with the cell area.

9.2 Pins
--------

Pins are placed by edge, from north or west first, as listed below.

======= ============================================================= ========
Edge    Pins                                                          Layers
======= ============================================================= ========
West    ``req_*`` on the upper 55%, ``rsp_*`` on the lower 45%         M4, M6
North   ``cpl_hdr*`` and grant pins over x 24-40%, above the          M5, M7
        completion slots, then ``cpl_data*`` over x 78-100%, above
        the packer
East    TX0 with ``tx_ck0`` centered, TX1 with ``tx_ck1`` centered,   M4, M6
        ``lclk`` and ``lrst_n``, RX0 with ``rx_ck0`` and
        ``rx_rst0_n``, RX1 with ``rx_ck1`` and ``rx_rst1_n``
South   Test ports                                                    M5
======= ============================================================= ========

The densest span is ``cpl_data*``, with 513 pins over 38.7 um. M5 at
48 nm and M7 at 64 nm give 1,411 tracks there, so 36% are used. The east
edge carries 1,064 pins and the west edge 1,211 over 228.7 um, against
about 8,300 tracks on M4 and M6.

9.3 Macros
----------

Macros are placed by the data flow, in orientation R0 (pins on the west
face) or MY (pins on the east face) only, with channels where pins face.
Their positions are given below as fractions of the core.

============ ==================================== =========== ==========================
Macro        Place                                Orientation Pins toward
============ ==================================== =========== ==========================
TAG          x 14-26%, on the south edge          R0          Response logic, west strip
NPH0, NPH1   Above TAG, x 14-24%                  R0          Intake
PHDR         North edge, x 39-48.5%               R0          Intake and issue logic
FREE         South edge, x 27-37%                 MY          ``tag_allocator``
PDAT0, PDAT2 West column of x 50-77%, y 25-100%,   MY          Payload channel
             PDAT0 over PDAT2
PDAT1, PDAT3 East column, PDAT1 over PDAT3        R0          Payload channel
============ ==================================== =========== ==========================

The 14 um channel between the PDAT columns holds the payload write and read
registers. The PDAT block needs 2 x 16.72 + 14 = 47.44 um, and x 50-77% of
175.9 um is 47.50 um. TAG and both NPH macros stack to 166.6 + 2 x 21.6 =
209.8 um of the 228.7 um height. The two PDAT rows need 168 um of the
171.5 um between y 25% and the north edge. The PHDR span of 9.5% is
16.71 um at this width, 0.01 um short of the macro, so the script places
PHDR by its LEF width and the fractions above are nominal.

9.4 Regions, routing and power
------------------------------

The west strip (x 0-14%) holds the request and response registers, the
windows and the TAG port logic. The center holds issue, credits, the
non-posted window, the completion slots and the tag logic. The east strip
(x 78-100%) holds the packer in its north half with the TX output flops and
clock inverters against their pins, and in its south half the RX capture
fences, the elastic buffers and ``flit_receiver``. The TX output flops,
clock inverters and RX capture flops are placed by script at their pins
before global placement and fixed.

Signals are routed on M1 to M7. The macros block M1 to M4 only, so wide
buses cross them on M6 east to west and on M5 and M7 north to south. The
supply grid has M1 and M2 rails, M5 straps that also cross the macros down
to their M4 pins, and an M8 and M9 mesh fed from the block's M9 pins.
The M5 straps stand every 5.4 um, the M8 straps every 8 um and the M9
straps every 16 um. An SRAM's current leaves its M4 pins through the
narrow M5 straps, which carry it at most half the M8 pitch to the mesh,
so the M8 pitch sets the drop at the macros: at 16 um the worst point,
at the NPH0 macro, dropped 2.88% (sign-off run V14), and at 8 um 1.45%
(grid trial D1). Both figures are estimates, on the SRAM power that
sign-off counts.
Static IR drop is held to 2.5% per rail with the macros counted at 6 mW for
each 256x128, 8 mW for the 2048x39 and 3 mW for each 128x64, 50 mW in all.

10. Sizes and Margins
=====================

The main sizes and margins of the block are derived below. Figures that
rest on the typical-only SRAM timing views are marked as estimates.

============================== ================================================ ================
Item                           Derivation                                       Value
============================== ================================================ ================
Posted headers                 PHDR 256 x 128 bits                              256 headers
Posted payload                 PDAT0-3, 4 x 256 x 128 bits                      16 KB, 256 beats
Non-posted headers             NPH0-1 side by side, 128 x 128 bits              128 reads
Non-posted window              ``max(8, ISSUE_ENTRIES - 16)`` at 24             8 (8 to 16)
Visible completion slots       ``ISSUE_ENTRIES`` minus the window               16 (8 to 16)
Completion data buffer         8 beats of 64 bytes, two 256-byte payloads       512 bytes
Tags                           2,048 indices x 8 generations                    14 bits
Free list                      256 words x 8 tags x 14 bits (112 of 128)        2,048 tags
Tag vectors                    Outstanding and suspect, 2 x 2,048 flops         4,096 flops
Error queue                    Two flits of dataless completions, banks of 8    40, 6 a beat
Link error queue               4 results in flight, 5 kept for data completions 9
Timeout period minimum         4 x one sweep pass of 2,048 cycles               8,192 cycles
Posted numbers queued          PHDR plus the flop head                          at most 260
Four 256-byte writes           Section 3.3, with and without OHC-A1             18.44, 18.71 / 19
Posted write latency           Section 3.1, one beat                            11 / 12 cycles
Completion latency             Section 3.2, by synchronizer phase               10-11 / 12 cycles
64-byte read rate              Two TAG accesses per read                        1 per 2 cycles
TX pin window                  Data minus clock delay, section 8.2              -90 to +70 ps
TX target and margin           Window center                                    -10 ps, 80 ps
RX hold margin                 300 - 200 - 10 - 10 (OCV)                        about 80 ps
RX setup margin                300 + 150 - 30                                   about 420 ps
SRAM clock-to-output           Kit view, typical only                           218 ps (estimate)
SRAM setup and hold            Kit view, typical only                           50 ps (estimate)
Core                           Section 9.1                                      175.9 x 228.7 um
PDAT block width               2 x 16.72 + 14 against 27% of the core           47.44 of 47.50 um
TAG and NPH stack              166.6 + 2 x 21.6                                 209.8 of 228.7 um
============================== ================================================ ================

11. Protocol Models
===================

The ordering and credit rules and the tag pipeline were model-checked in
Murphi before the issue arbiter, credit tracker, tag allocator and
completion receiver were written. The models, their sizes, their run times
and what they leave out are described in the Tully-TLP Protocol Models
document. The rules that they added to this specification are listed below.

* The tag rules of section 4.4.1.
* Stored posted sequence numbers count as passed once their TLP has left,
  so numbers held by a waiting candidate cannot alias after many writes.
* A completion that arrives after seven timeouts of its index is taken for
  the current owner, because the generation has three bits.
* The credits that a link partner advertises beyond those consumed must not
  exceed half the range of the field at its scale (127 headers and 2,047
  data credits at a scale of 1), as PCIe requires of a receiver.

