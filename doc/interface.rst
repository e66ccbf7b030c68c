..
   ----------------------------------------------------------------
   interface.rst: ports, registers and lane format of tully_tlp
   ----------------------------------------------------------------

=====================================
Tully-TLP Interface Specification
=====================================

``tully_tlp`` converts fabric loads and stores into PCIe 6.0 flit-mode
request TLPs for one x8 link, adds the completions of the completer neighbor
to the same TLP stream, and returns read data from the link to the fabric.
Every port below is synchronous to ``lclk`` unless its clock is named.
All reset inputs are active low. Bit 0 of every bus is its least significant
bit, and byte ``i`` of a data bus occupies bits ``8i+7:8i``.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The block has one main clock, two forwarded RX clocks and a scan clock.

=============== ===== ======================================================
Port            Dir   Description
=============== ===== ======================================================
``lclk``        in    Link clock, 1.0 GHz, from the link controller
``lrst_n``      in    Reset of the ``lclk`` domain, asserted only together
                      with a link reset
``rx_ck0``      in    RX lane 0 clock, 1.0 GHz, unknown phase to ``lclk``
``rx_rst0_n``   in    Reset of the RX lane 0 domain
``rx_ck1``      in    RX lane 1 clock
``rx_rst1_n``   in    Reset of the RX lane 1 domain
``test_mode``   in    1 selects ``scan_ck`` for every domain and the reset
                      pins as direct resets; 0 in functional operation
``scan_en``     in    Scan shift enable, 0 in functional operation
``scan_in``     in    16 scan chain inputs (12 on ``lclk``, 2 per RX lane)
``scan_out``    out   16 scan chain outputs
``scan_ck``     in    Scan clock, 100 MHz, shift only
=============== ===== ======================================================

1.2 Fabric request port (west)
------------------------------

A transfer takes place in a cycle in which ``req_valid`` and ``req_ready``
are both 1. ``req_ready`` is 0 while the ``lclk`` domain is in reset.

=============== ===== ======================================================
Port            Width Description
=============== ===== ======================================================
``req_valid``   1     Beat valid
``req_ready``   1     Beat accepted (out)
``req_kind``    2     0 memory write, 1 memory read, 2 configuration write,
                      3 configuration read
``req_addr``    64    Fabric byte address of the packet (first beat only)
``req_data``    512   Write data, or configuration data in bits 63:0
``req_be``      64    Byte enables of the beat (writes), bits 7:0 for
                      configuration writes
``req_id``      16    Fabric request ID, returned on ``rsp_id``
``req_len``     7     Read length in 64-byte units (reads only)
``req_last``    1     Last beat of the packet
=============== ===== ======================================================

Packets follow these rules.

* A memory write is 1 to 4 beats, the last one marked by ``req_last``.
  Beat ``k`` carries the 64 bytes at ``req_addr + 64k``, where
  ``req_addr[5:0]`` is taken as 0. ``req_kind``, ``req_addr``, ``req_id``
  and ``req_len`` are read from the first beat only. A beat may have any
  byte-enable pattern, including none.
* A memory read, a configuration write and a configuration read are one beat
  each, and ``req_last`` is ignored for them. A memory read also takes
  ``req_addr[5:0]`` as 0.
* The fourth beat of a write ends its packet, whether or not ``req_last`` is
  set, and the beat after it starts a new packet.

1.3 Fabric response port (west)
-------------------------------

The response port has no backpressure. A response beat is valid in each
cycle in which ``rsp_valid`` is 1.

=============== ===== ======================================================
Port            Width Description
=============== ===== ======================================================
``rsp_valid``   1     Response beat valid
``rsp_data``    512   64 bytes of read data, or register data in bits 63:0
``rsp_id``      16    ``req_id`` of the request
``rsp_offset``  12    Byte offset of ``rsp_data`` from the read address,
                      a multiple of 64
``rsp_last``    1     Final response of the request
``rsp_error``   1     The request failed (valid with ``rsp_last``)
=============== ===== ======================================================

Every memory read and every configuration read gets exactly one final
response (``rsp_last`` = 1). Memory writes and configuration writes get
none.

1.4 Completer neighbor port (north)
-----------------------------------

The completer neighbor hands over completions that the block sends on the
link. A header is accepted when ``cpl_hdr_valid`` and ``cpl_hdr_ready`` are
both 1. ``cpl_hdr_ready`` is 0 while the ``lclk`` domain is in reset and
while all 16 completion slots are in use.

==================== ===== =================================================
Port                 Width Description
==================== ===== =================================================
``cpl_hdr_valid``    1     Header valid
``cpl_hdr_ready``    1     Header accepted (out)
``cpl_hdr``          128   Bytes 0-11: the 3-DW completion header as sent
                           (section 3.3); byte 12: handle; bytes 13-15:
                           ignored
``cpl_grant_valid``  1     Grant of one completion's data (out)
``cpl_grant_handle`` 8     Handle of the granted completion (out)
``cpl_data_valid``   1     Payload beat valid
``cpl_data``         512   Payload beat, payload byte ``64k+i`` of beat ``k``
                           in byte ``i``
==================== ===== =================================================

A completion with data (type 0x4A) is fetched by a grant. For a grant in
cycle ``t``, the neighbor drives ``cpl_data_valid`` in cycles ``t+2`` to
``t+1+n``, where ``n`` is the payload length in 64-byte beats rounded up.
The block grants the oldest completion that has not been granted, and only
when no beat of an earlier grant is still due and its data buffer has room,
so payload beats of two grants never overlap. A completion without data
(type 0x0A) is never granted. The payload is at most 256 bytes
(Max_Payload_Size). The handle is only returned on ``cpl_grant_handle``.

1.5 TX lanes (east)
-------------------

Each TX lane is 256 data and 8 control bits, single data rate, forwarded
with its own clock.

=============== ===== ======================================================
Port            Width Description
=============== ===== ======================================================
``tx0_data``    256   Flit bytes ``64b`` to ``64b+31`` of beat ``b``
``tx0_ctrl``    8     Lane 0 control (section 3.2)
``tx_ck0``      1     ``lclk`` inverted, forwarded with lane 0
``tx1_data``    256   Flit bytes ``64b+32`` to ``64b+63`` of beat ``b``
``tx1_ctrl``    8     Lane 1 control, equal to ``tx0_ctrl``
``tx_ck1``      1     ``lclk`` inverted, forwarded with lane 1
=============== ===== ======================================================

Data and control change after the rising edge of ``lclk``, so the rising
edge of ``tx_ckN`` lies in the middle of each bit. At the pins every bit is
stable for 400 ps before and after the rising edge of its ``tx_ckN``.
The link controller never stalls the TX lanes.

1.6 RX lanes (east)
-------------------

Each RX lane is 256 data and 8 control bits, single data rate and centre
aligned to its own clock. Every bit is stable for 300 ps before and after
the rising edge of its ``rx_ckN`` at the pins.

=============== ===== ======================================================
Port            Width Description
=============== ===== ======================================================
``rx0_data``    256   Flit bytes ``64b`` to ``64b+31`` of beat ``b``
``rx0_ctrl``    8     Lane 0 control (section 3.2)
``rx1_data``    256   Flit bytes ``64b+32`` to ``64b+63`` of beat ``b``
``rx1_ctrl``    8     Lane 1 control
=============== ===== ======================================================

Both lanes carry the same beat of a flit in the same cycle of their own
clocks. The block pairs the beats of the two lanes in order of arrival.
Beats of one flit may be separated by cycles with ``ctrl[0]`` = 0.
The RX lanes have no backpressure, and a beat that arrives while its lane
is in reset is lost. A received completion carries up to 4096 bytes of
payload.

1.7 East edge pin order
-----------------------

The east edge faces the link controller and carries 1,064 pins on M4 and
M6, one layer after the other. They are spread evenly from the north end
of the core to its south end, and each group below takes a share of the
edge in proportion to its pins. Each lane's clock is placed at the middle
of the lane's 264 data and control pins. Within a range the bits run from
the higher index to the lower. The groups are listed from north to south.

===== =========================================================================================
Group Pins, north to south
===== =========================================================================================
TX0   ``tx0_ctrl[7:0]``, ``tx0_data[255:132]``, ``tx_ck0``, ``tx0_data[131:0]``
TX1   ``tx1_ctrl[7:0]``, ``tx1_data[255:132]``, ``tx_ck1``, ``tx1_data[131:0]``
Link  ``lclk``, ``lrst_n``
RX0   ``rx0_ctrl[7:0]``, ``rx0_data[255:132]``, ``rx_ck0``, ``rx0_data[131:0]``, ``rx_rst0_n``
RX1   ``rx1_ctrl[7:0]``, ``rx1_data[255:132]``, ``rx_ck1``, ``rx1_data[131:0]``, ``rx_rst1_n``
===== =========================================================================================

2. Configuration Registers
==========================

Configuration packets (``req_kind`` 2 and 3) address 64-bit registers by
``req_addr[11:3]``. ``req_addr[63:12]`` and ``req_addr[2:0]`` are ignored.
A configuration write updates the bytes of the register whose enables are
set in ``req_be[7:0]``, from ``req_data[63:0]``. A configuration read is
answered on the response port with the register in ``rsp_data[63:0]``,
zero in ``rsp_data[511:64]``, ``rsp_offset`` 0 and ``rsp_last`` 1. A read
of an unused address returns 0 with ``rsp_error`` 1, and a write to it is
ignored. Reserved bits read as 0.

2.1 Register map
----------------

The eight windows have one block of four registers each, at
``0x20 * w`` for window ``w``.

========== ==================== ===== ======================================
Offset     Register             Reset Description
========== ==================== ===== ======================================
0x20w+0x00 ``WIN_FABRIC_BASE``  0     Bits 63:12: fabric base address
0x20w+0x08 ``WIN_FABRIC_SIZE``  0     Bits 63:12: window size in bytes
0x20w+0x10 ``WIN_PCIE_BASE``    0     Bits 63:12: PCIe base address
0x20w+0x18 ``WIN_ATTR``         0     Window attributes (below)
0x100      ``CONTROL``          2     Bits 2:0: Max_Read_Request_Size
0x108      ``TIMEOUT``          2^20  Bits 31:0: completion timeout
                                      period in ``lclk`` cycles
0x110      ``STATUS``           0     Event counters (below), read only
========== ==================== ===== ======================================

The window attribute register holds the TLP attributes of the window.

======== ================ ===================================================
Bits     Field            Description
======== ================ ===================================================
15:0     ``REQUESTER_ID`` Requester ID of the window's TLPs
18:16    ``TC``           Traffic class
20       ``RO``           Relaxed ordering attribute
21       ``IDO``          ID-based ordering attribute
31       ``ENABLE``       Window enabled
======== ================ ===================================================

The ``CONTROL`` field Max_Read_Request_Size is coded as in PCIe:
0 is 128 bytes, 1 is 256, 2 is 512, 3 is 1024, 4 is 2048, and 5, 6 and 7
are 4096. A write that would leave ``TIMEOUT`` below 8192 stores 8192
instead.

The ``STATUS`` register holds four 16-bit counters, each saturating at
0xFFFF and cleared only by ``lrst_n``.

======== ====================================================================
Bits     Counter
======== ====================================================================
15:0     Completions dropped because their tag is not outstanding or its
         generation differs
31:16    Completions without data dropped because the error queue was full
47:32    Reads ended by the completion timeout
63:48    Requests refused: reads answered with ``rsp_error`` at intake, and
         writes dropped for lack of a window
======== ====================================================================

2.2 Address translation
-----------------------

A memory request matches window ``w`` when the window is enabled and
``WIN_FABRIC_BASE <= req_addr < WIN_FABRIC_BASE + WIN_FABRIC_SIZE``, with
the sum taken without wrap at 2^64 and both values in 4 KB units. Where
several windows match, the lowest numbered wins. The PCIe address is
``WIN_PCIE_BASE + (req_addr - WIN_FABRIC_BASE)``. The TLP takes its
requester ID, traffic class, RO and IDO from the window. The match is
decided by the packet's first beat. A write packet that runs past the end
of its window is sent with that window's translation.

2.3 Requests that fail
----------------------

A memory read is answered with one response of ``rsp_error`` 1,
``rsp_last`` 1, ``rsp_offset`` 0 and zero data, and sends no TLP, when any
of the following holds:

* it matches no window,
* ``req_len`` is 0, or ``64 * req_len`` exceeds Max_Read_Request_Size,
* ``req_addr[11:6] + req_len`` exceeds 64, so the read crosses a 4 KB
  boundary.

A memory write that matches no window is dropped. Both cases count in
``STATUS[63:48]``.

3. Link Format
==============

3.1 Flit
--------

A flit is 256 bytes sent as four 64-byte beats. Beat ``b`` carries flit
bytes ``64b`` to ``64b+63``: lane 0 the lower 32 and lane 1 the upper 32.
Bytes 0 to 235 (DW 0 to 58) hold TLPs back to back. A TLP can continue into
the next flit, and a DW of zeros where a TLP would start is a NOP of one
DW. Bytes 236 to 255 hold the data link payload, CRC and FEC.

* On TX the block writes zeros into bytes 236 to 255, and the link
  controller fills them.
* On RX, bytes 238 to 241 hold one DLLP (section 3.5), and the other bytes
  of 236 to 255 are ignored.

3.2 Lane control
----------------

Both lanes carry the same control byte in every beat.

======== ==========================================================
Bit      Meaning
======== ==========================================================
0        The beat is valid
1        The beat is the first of a flit
7:2      First beat: the DW offset (0 to 58) at which the first TLP
         or NOP that starts in this flit begins, which is the number
         of leading DWs that continue a TLP from an earlier flit;
         63 when the whole flit continues an earlier TLP. Zero in
         beats 1 to 3.
======== ==========================================================

On TX the block sends the four beats of a flit in four consecutive cycles.
Between flits it may send beats with ``ctrl[0]`` = 0. A flit that is started
is completed with NOPs when no further TLP is ready.

3.3 TLP headers
---------------

Headers are written in PCIe byte order, byte 0 first (lowest flit byte).
Requests use a 4-DW header with a 64-bit address.

========== ================================================================
Byte       Memory request (MRd 0x20, MWr 0x60)
========== ================================================================
0          Type
1          Bits 7:5 TC, bits 4:0 OHC (bit 0: OHC-A1 follows the header)
2          Bits 7:5 TS (0), bit 4 IDO, bit 3 RO, bit 2 NS (0),
           bits 1:0 Length[9:8]
3          Length[7:0] in DW
4-5        Requester ID, byte 4 holding bits 15:8
6-7        Bits 15:14 zero, bits 13:0 tag (byte 6 holds tag[13:8]);
           zero for writes
8-15       Address[63:2], byte 8 holding bits 63:56; byte 15 bits 1:0 zero
16-19      OHC-A1 when present: bytes 16 to 18 zero, byte 19 bits 7:4
           Last DW BE and bits 3:0 First DW BE
========== ================================================================

A read's Length is ``16 * req_len`` DW, with 1024 DW coded as 0. Its byte
enables are all ones, so a read has no OHC-A1. A write TLP carries OHC-A1
unless its First DW BE is 1111 and its Last DW BE is 1111 (or, for one DW,
First DW BE is 1111 and Last DW BE is 0000).

Completions use a 3-DW header. The same layout holds for completions from
the completer neighbor and for completions received on RX.

========== ================================================================
Byte       Completion (Cpl 0x0A, CplD 0x4A)
========== ================================================================
0          Type
1          Bits 7:5 TC, bits 4:0 OHC (0)
2          Bits 7:5 TS (0), bit 4 IDO, bit 3 RO, bit 2 NS,
           bits 1:0 Length[9:8]
3          Length[7:0] in DW (0 for Cpl)
4-5        Requester ID
6-7        Bits 15:14 zero, bits 13:0 tag
8-9        Completer ID
10         Bits 7:5 completion status (0 SC, 1 UR, 2 CRS, 4 CA),
           bit 4 zero, bits 3:0 Byte Count[11:8]
11         Byte Count[7:0]: bytes remaining in the read, including this
           completion's payload; 0 means 4096
========== ================================================================

The payload of a TLP follows its header, payload byte ``i`` at header end
plus ``i``.

3.4 Write splitting
-------------------

A write packet is sent as the fewest TLPs for which all of the following
hold:

* a TLP covers consecutive DWs, each with at least one enabled byte,
* interior DWs are fully enabled,
* a TLP of two or more DWs has a first DW enabled up to its byte 3
  (1000, 1100, 1110 or 1111 for bytes 3 to 0) and a last DW enabled from its
  byte 0 (0001, 0011, 0111 or 1111),
* no TLP crosses a 4 KB boundary of the PCIe address.

The TLPs of one packet leave in address order. ``req_ready`` is 0 while a
packet is split into more TLPs than its beats.

3.5 Flow control DLLPs
----------------------

RX flit bytes 238 to 241 carry one DLLP in PCIe byte order.

======== ==================================================================
Byte     Field
======== ==================================================================
238      DLLP type: InitFC1 0x40 (P), 0x50 (NP), 0x60 (Cpl); InitFC2 0xC0,
         0xD0, 0xE0; UpdateFC 0x80, 0x90, 0xA0. Other values are ignored.
239      Bits 7:6 HdrScale, bits 5:0 HdrFC[7:2]
240      Bits 7:6 HdrFC[1:0], bits 5:4 DataScale, bits 3:0 DataFC[11:8]
241      DataFC[7:0]
======== ==================================================================

A scale of 0 or 1 multiplies by 1, 2 by 4 and 3 by 16. A header credit is
one TLP and a data credit is 16 bytes. Limits and consumed credits are
counted modulo the field width of the scale that the InitFC fixed: 8, 10 or
12 bits for headers and 12, 14 or 16 bits for data. A TLP that needs ``N``
credits may be sent when ``(limit - (consumed + N))`` modulo that width is at
most half of its range. After ``lrst_n`` no TLP type issues
until the first InitFC1 or InitFC2 of its type, which sets both limits. An
advertised 0 in that InitFC makes the field infinite. Later InitFCs are
ignored. UpdateFC sets the limit of an initialized, finite field.

4. Order and Shared Resources
=============================

4.1 Issue order
---------------

The block issues one TLP per cycle at most, chosen from the posted head,
the oldest non-posted requests and the completions, by these rules.

* Posted TLPs leave in the order of their requests.
* A read without IDO does not pass an older posted TLP. A read with IDO
  does not pass an older posted TLP with the same requester ID, over every
  window that carries that ID.
* A completion without RO or IDO does not pass an older posted TLP. With
  IDO it does not pass an older posted TLP whose requester ID equals its
  Completer ID. With RO it may pass every posted TLP.
* A configuration write that changes a window's requester ID orders every
  later IDO read and completion behind all posted TLPs accepted before it.
* A completion does not pass an older completion with the same Requester
  ID and tag.
* Among the TLPs that these rules and the credits allow, the oldest is
  sent. Posted TLPs may always pass reads and completions.

Between the fabric request port and the completer neighbor port, a write
packet whose last beat is taken in an earlier cycle than a completion header
is older than that completion, and a configuration write that changes a
requester ID applies to the IDO completions taken in later cycles.
A completion without RO is ordered only once every write packet taken in
an earlier cycle has been split into TLPs, which can wait behind a read
for room in the non-posted queue. An IDO completion taken while a
configuration write taken in an earlier cycle has not executed is ordered
as one without IDO.

4.2 Where requests meet
-----------------------

The table gives the outcome wherever two requests meet on one address or
resource.

==================================== ========================================
Case                                 Outcome
==================================== ========================================
Two writes to the same address       Sent in request order
Read after write, same address       The read is sent after the write, unless
                                     it has IDO and a different requester ID
Write after read, same address       The write may pass the read; the read's
                                     data may hold either value
Two reads to the same address        Free order; each gets its own data
Configuration write during traffic   Requests accepted before the write use
                                     the old window, later ones the new
Same requester ID on two windows     Ordered as one requester (section 4.1)
Two reads with the same ``req_id``   Responses may interleave and end in any
                                     order; ``rsp_id`` alone does not tell
                                     them apart
TAG port, lookup and state write     The lookup goes first; the write waits
                                     in a two-entry buffer, and reads wait
                                     while the buffer is full
Completion for a tag just released   Dropped and counted
Completion of an earlier generation  Dropped and counted
Payload SRAMs, refill and new write  The refill goes first, and
                                     ``req_ready`` is 0 in that cycle
Two responses in one cycle           Completion data first, then errors from
                                     the link, then timeouts, then intake
                                     errors and configuration reads
==================================== ========================================

5. Tags and Responses
=====================

A read takes a 14-bit tag when it is sent. Bits 10:0 index the 2,048 tag
entries, and bits 13:11 are a generation that advances each time the
completion timeout frees the entry. Up to 2,048 reads are outstanding.

For each completion with data, the block delivers the payload in 64-byte
beats, each with ``rsp_offset`` equal to the read's byte count minus the
completion's Byte Count plus the beat's position in the payload. The last
beat of the completion that ends the read carries ``rsp_last`` 1. A read
ends with ``rsp_error`` 1 (and ``rsp_last`` 1, with zero data) when

* a completion with a status other than SC arrives for it,
* it is outstanding longer than the completion timeout, which ends it
  between one and three ``TIMEOUT`` periods after it was sent,
* it was outstanding when an RX lane reset ended; its final response then
  carries ``rsp_error`` 1 on the last data beat, or as a separate error
  response when it times out,
* or its last completion is cut by an RX lane reset after its header, and it
  then ends soon after the reset with a separate error response.

A separate error response has ``rsp_offset`` 0.

Completions are checked in this order, and dropped and counted when a
check fails: the tag's entry is outstanding, and its generation equals the
stored one.

Up to two full flits of completions without data in a row are taken
without loss. In a longer flood some are dropped and counted in
``STATUS[31:16]``, and their reads end by the completion timeout.

6. Resets
=========

Each domain has its own reset, asserted asynchronously and released
synchronously to its own clock. The RX lane domains leave reset two edges
after their pin rises, and the ``lclk`` domain three edges after
``lrst_n`` rises. Each reset ends on one edge for the whole of its domain.
Each reset pin must stay low across at least two rising edges of each clock
whose registers it resets, with that clock running: ``rx_ckN`` for
``rx_rstN_n``, and ``lclk``, ``rx_ck0`` and ``rx_ck1`` for ``lrst_n``.

========================= ====================================================
Reset                     Effect
========================= ====================================================
``lrst_n``                Empties every queue, disables every window, clears
                          credits to uninitialized, frees every tag with
                          generation 0, clears the counters, and holds both
                          elastic buffers. ``req_ready``, ``cpl_hdr_ready``,
                          ``rsp_valid``, ``cpl_grant_valid`` and ``ctrl[0]``
                          of both TX lanes are 0.
``rx_rst0_n``             Clears lane 0's capture register and elastic buffer.
                          The receiver drops the flit in progress on both
                          lanes, and resumes both at the next flit start.
``rx_rst1_n``             The same for lane 1
========================= ====================================================

After an RX lane reset the receiver skips the leading DWs that the first
flit's ``ctrl[7:2]`` marks as continuing a lost TLP. Reads outstanding at
that time are marked suspect (section 5). The RX lane resets do not touch
credits, tags or the TX lanes.

With ``test_mode`` at 1 every domain runs on ``scan_ck``, and each reset
pin resets its domain directly, without its synchronizer. ``req_ready`` and
``cpl_hdr_ready`` fall as soon as ``lrst_n`` falls, every port of the
table above reaches its reset value within three ``scan_ck`` edges, and
the reset ends within three ``scan_ck`` edges after the pin rises, because
the registered reset copies of the units still take their stages.
``test_mode`` changes only while every reset pin is asserted.
