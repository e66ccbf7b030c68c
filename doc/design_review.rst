..
   ----------------------------------------------------------------
   design_review.rst: review findings on the plan and their fixes
   ----------------------------------------------------------------

===========================
Tully-TLP Design Review
===========================

The plan was reviewed before any design work in independent passes that
were given only the requirements and the plan. Each pass worked concrete
cases through it step by step and recomputed its budgets, and a fault was
kept only with a failing case.

1. Findings
===========

Each finding is listed below with its failing case, its severity, the fix
now in the specification and the run that covers it. Findings R12 to R16
are further faults found in the plan and fixed the same way. R17 to R19 were
found by the protocol models, R20 by the testbench, R21 by reading the
credit tracker against the PCIe rule, R22 by the latency run, and R23 by
the testbench's random starts, which first put the RX lanes a cycle apart
at the flit receiver. R24 was found by a unit probe of the completion
receiver while its pop condition was timed. R25 to R27 were found by
directed cases at the ports after layout.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A completion picked in cycle 4 grants its data in cycle 5 and
       receives it in cycle 7 or 8, while the packer wants it in cycle 5. The
       packer waits 2 to 3 beats for each completion, and a second grant one
       cycle later puts beats of both completions on ``cpl_data`` together.
     - serious
     - The oldest completion is granted ahead of the pick into an 8-beat
       buffer. A new grant waits until the bus and the buffer are free, and a
       completion becomes eligible only with all its data held.
     - workload and latency runs, which check that the packer never idles
       inside a TLP and that grants never overlap
   * - R2
     - Windows 0 and 1 both carry requester ID 0x0100. A write leaves
       through window 1 as posted number 41, and an IDO read through window 0
       waits only for window 0's newest posted TLP (17), so it passes the
       write. A configuration write that changes a window's ID while writes
       are queued fails the same way.
     - serious
     - The wait-for number is the newest older posted TLP over every window
       with the same requester ID (the Completer ID for a completion). An ID
       change sets a floor that every later IDO candidate waits for.
     - ordering run and the message model, with two windows on one ID
   * - R3
     - A 2-beat read mapped to PCIe address 0x1_0000_0FC0 became one MRd
       ending at 0x1_0000_103F, across a 4 KB boundary. A 4-beat write at
       page offset 0xF40 crossed the same way, and a 4 KB read exceeded the
       default Max_Read_Request_Size of 512 bytes. The completer treats
       such TLPs as malformed.
     - serious
     - Window bases and sizes are 4 KB aligned. A read that crosses a
       boundary or exceeds Max_Read_Request_Size is answered with
       ``rsp_error`` and sends no TLP. A write is split at the boundary.
     - windows and review runs
   * - R4
     - 2,048 reads are all answered Unsupported Request. The 12-byte
       completions arrive about 4.9 a cycle with no backpressure, against one
       tag lookup a cycle and a 4-entry queue. About 1,600 are lost, so their
       tags leak and their reads never end.
     - serious
     - An error queue of at least 32 entries takes up to six completions a
       beat. A completion that finds it full is dropped and counted, and the
       completion timeout ends its read with ``rsp_error`` and frees the tag.
     - reads2048 run, which floods at least 200 dataless completions and
       checks one final response per read and the free list after
   * - R5
     - Tag 5 completes and is freed. A second completion for tag 5, or one
       for tag 0x0805 that aliases index 5, reads stale state, answers the
       old requester and puts tag 5 on the free list twice, so two later
       reads share it. A valid bit in TAG would cost a third port access per
       read.
     - serious
     - A 2,048-bit outstanding vector in flops is set at allocation and
       cleared at release. A completion whose index is not outstanding is
       dropped and counted. The generation check of R16 replaced the plan's
       rule on tags of 2048 and above.
     - review run and the tag pipeline model, with stale and unknown tags
   * - R6
     - An RX lane reset drops up to three flits of checked completions that
       the link controller does not replay, so their tags leak until read
       issue stops. An ``lclk`` reset with the link still up restarts the
       fresh-tag counter, so an old completion for tag 0 answers a new read,
       and the credit counts restart against limits counted from link-up.
     - serious
     - A completion timeout (TAG sweep in idle port cycles, 2-bit epoch,
       programmable period) ends lost reads with ``rsp_error``. ``lrst_n``
       is asserted only together with a link reset.
     - resets and rxphase runs, each domain reset alone in mid-traffic with
       an access in the first cycle after
   * - R7
     - A root complex that advertises infinite completion credits in InitFC
       sends no UpdateFC for them. The completion limit stays at its reset
       value, the 16 slots fill and ``cpl_hdr_ready`` stays 0.
     - serious
     - The credit tracker reads InitFC and UpdateFC from the RX DLP bytes,
       takes an advertised 0 as infinite, and lets a type issue only after
       its InitFC.
     - credits, with infinite completion credits and with finite credits
       used up and returned
   * - R8
     - ``ISSUE_ENTRIES`` set the storage as well as the visible entries. At
       16, one third for reads and two thirds for completions gave 5 read and
       10 completion slots, fewer than the 16 completion headers required,
       and 15 visible entries instead of 16.
     - serious
     - 16 completion slots are always stored. The non-posted window holds
       ``max(8, ISSUE_ENTRIES - 16)`` entries, and the rest of
       ``ISSUE_ENTRIES`` are the oldest completions.
     - ordering run, and the placement run at the chosen value with its
       cell count
   * - R9
     - Data may trail ``tx_ckN`` by 70 ps and lead it by 90 ps. An SDFH
       clock-to-output of about 70 ps against an inverter of about 18 ps
       leaves data 55 ps behind the clock at SS, and 64 ps with OCV, 6 ps
       from the limit.
     - minor
     - A delay matched to the clock-to-output follows the clock inverter,
       aiming at data about 10 ps ahead of the clock.
     - lane report at SS and FF
   * - R10
     - ``cpl_hdr*`` over x 35-55% lay above PHDR and PDAT0, 84 um from its
       first registers, and ``cpl_data*`` entered the PDAT channel.
     - minor
     - ``cpl_hdr*`` moved over x 24-40%, above the completion slots, and
       ``cpl_data*`` over x 78-100%, above the packer.
     - floorplan check in CI
   * - R11
     - Two 16.72 um PDAT macros and a 14 um channel need 47.44 um, but x
       51-77% of a 177 um core is 46.0 um.
     - minor
     - The PDAT block spans x 50-77%, PHDR moved to x 39-48.5%, and every
       span is derived from the LEF widths.
     - floorplan check in CI and the placement run
   * - R12
     - A write beat that enables bytes 0 to 3 and 8 to 11 was sent as one
       3-DW TLP with full first and last byte enables. DW 1 then overwrote
       host memory with bytes that the fabric never enabled.
     - serious
     - Writes are split by the write-splitting rule into the fewest TLPs of
       consecutive enabled DWs, with full interior DWs and contiguous first
       and last enables. ``req_ready`` is 0 while a packet is split.
     - review run with a gap at every DW position, and workload with random
       byte enables
   * - R13
     - Twelve-byte completions packed from DW 0 start at DW 0, 3, 6, 9, 12
       and 15 of one beat, and six can also end in one beat. The boundary
       search and the error queue took five a beat, so the sixth was missed
       and the receiver lost the TLP framing.
     - serious
     - The boundary search and the error queue take six a beat.
     - reads2048 and review runs, with dataless completions packed from
       DW 0
   * - R14
     - After an RX lane reset the receiver resumed at the next flit start,
       where the first DWs can still belong to a TLP from a dropped flit.
       Parsed as a header, they produced a false TLP and lost the framing.
     - serious
     - ``ctrl[7:2]`` of a flit's first beat gives the DW offset of the first
       TLP or NOP that starts in the flit (63 when none does). After a reset
       the receiver discards the DWs before it, and TX fills the field the
       same way.
     - resets and rxphase runs
   * - R15
     - A read loses its first completion in a flit dropped by an RX lane
       reset, and its later completions arrive. It ends with ``rsp_last``
       and no error, while 64 bytes of its data never reached the fabric.
     - serious
     - When both lanes resume, the outstanding vector is copied into a
       suspect vector. The final response of a suspect read carries
       ``rsp_error``, and any release clears its bit.
     - resets run and the tag pipeline model
   * - R16
     - A read on tag 5 times out, and tag 5 goes to a new read. The late
       completion of the first read then matches index 5 and delivers its
       data to the new requester.
     - serious
     - Tag bits 13:11 hold a generation, advanced when the timeout frees the
       index and kept in FREE and TAG. A completion whose generation differs
       is dropped and counted.
     - review run with a late completion after a timeout, and the tag
       pipeline model

   * - R17
     - A read takes index i in the same cycle in which TAG is read for i by
       a late completion or by the timeout sweep. The next cycle sees the
       new outstanding bit with the old state word, so the late completion
       is delivered to the old requester, or the sweep ends the new read at
       once.
     - serious
     - Allocating an index cancels a lookup or sweep read of the same index
       made in that cycle, and the outstanding bit and write-buffer bypass
       are read in the TAG data-register cycle.
     - tag pipeline model, tagrace run
   * - R18
     - The 2-bit epoch advances every ``TIMEOUT`` period even when the sweep
       has not visited every index, so a lost read's age wraps from 3 to 0
       and it is never timed out.
     - serious
     - The epoch advances only when the period has elapsed and a full pass
       has finished, and a late pass takes the TAG port ahead of state
       writes.
     - tag pipeline model, timeout run
   * - R19
     - A candidate stores the posted sequence number it waits for. After
       more than half the number range of writes retire, the stored number
       aliases and an IDO read or completion waits forever.
     - serious
     - A stored number counts as passed once it lies outside the range of
       posted TLPs still queued.
     - ordering model, ordercredit run
   * - R20
     - A write packet splits into many TLPs while the posted SRAMs are
       spilling, and its TLPs are numbered only as they enter the posted
       queue. A completion accepted after the packet takes an older number
       and passes those TLPs.
     - serious
     - TLPs are numbered when they are split off, and a completion without
       RO waits to take its number until every earlier write packet is
       numbered.
     - windows and resets runs
   * - R21
     - Available credits were wrapped at 16 bits. At a scale of 1 the link
       partner's 12-bit data limit wraps after 4,096 credits, which then
       reads as a lower limit, and posted issue stops for good.
     - serious
     - The available count wraps at the field width of the scale that the
       InitFC fixed.
     - credits run: posted limits stepped across the wrap at scale 1, and
       traffic that carries every credit field past its wrap
   * - R22
     - The packer started at most one TLP a beat, so a 4-DW read that began
       and ended inside a beat left the rest of the beat as NOPs while the
       next TLP waited.
     - minor
     - Reads and Cpls that fit wholly in a beat go by a header-only path,
       up to two a beat.
     - latency run, which checks that no DW idles while a TLP is granted
   * - R23
     - After a reset of one RX lane, the other lane still held the lone
       flit start of the lost flit. When that lane reached the flit
       receiver one ``lclk`` cycle after the reset lane (about 100 ps
       between the RX clocks, across an ``lclk`` edge), the two-cycle
       pairing timeout flushed both lanes and dropped the next flit's
       start from the leading lane. This repeated for every flit sent back
       to back, and the completions in them were lost until the completion
       timeout answered their reads.
     - serious
     - Only the lane that holds the lone start is flushed.
     - resets run: a reset of each leading lane alone with the other lane
       100 ps behind, at phases 0.95/1.05 and 2.05/1.95
   * - R24
     - Section 4.6 of the specification drains the error queue at one
       lookup a cycle, so that 32 entries absorb the 40 dataless
       completions of two full flits. The completion receiver's pop
       condition keeps room for lookup results on their way into the
       link error queue and lets only three pops through in four cycles
       when every lookup hits. A burst of 40 error tags into the
       completion receiver alone dropped three or four of them. At one
       pop a cycle two were still dropped in the whole block, because the
       first lookup is made two cycles after the first beat and the 32
       entries were counted with a drain of eight.
     - minor
     - The link error queue has nine entries, so the error queue pops
       every cycle while five stay free for completions with data. The
       error queue has 40 entries, which hold the whole burst before any
       lookup.
     - review run, step ``review_error_burst``: 40 dataless UR and CA
       completions ending in the two flits after a NOP flit, each read
       ending with ``rsp_error`` within 300 cycles and ``STATUS[31:16]``
       at 0
   * - R25
     - A 4-beat write of 64 one-DW TLPs waits for posted credit, and a
       configuration write in the next cycle changes window 4's
       requester ID. An IDO completion taken 1 to 14 cycles later, with
       Completer ID 0x7777 or the new ID, was sent while all 64 TLPs
       still waited. The intake executes a configuration write only once
       it is drained, while the completion took its posted number and
       matched its Completer ID before that.
     - serious
     - A completion without RO that arrives between the port handshake
       of a configuration write and its execution is ordered as one
       without IDO, so it waits for the newest posted TLP taken before
       it, which covers any floor that the write sets.
     - ordering run, step ``idofloor``: 2 to 4 beats, delays of 1 to 14
       cycles, Cpl and CplD, and a write of the new ID taken 16 to 88
       cycles before the completion
   * - R26
     - 600 back-to-back 64-byte reads with every credit infinite were
       taken one every three cycles, against one every two. A one-beat
       packet held the intake's packet context for three cycles, one of
       them for the translated page alone.
     - minor
     - The window map adds the translation in its select cycle, so a
       one-beat packet leaves the context after two cycles. A one-beat
       write's header reaches the pins a cycle earlier as well.
     - reads2048 run, step ``readrate``: 2.00 cycles a read at
       ``req_ready`` and on the TX lanes over reads 100 to 600
   * - R27
     - With one NPH credit withheld, reads alternate with configuration
       writes of ``TIMEOUT`` until the non-posted queue is full, so a
       read waits in the intake and the configuration write behind it
       cannot execute. Eight completions taken later, with no posted TLP
       requested since reset, were not sent in 400 cycles. The fix for
       R25 had made every completion without RO wait until the
       configuration write executed.
     - serious
     - Configuration writes are counted apart from write packets, and a
       completion waits only for the write packets taken before it
       (R25's fix as it stands above).
     - ordering run, step ``cfgwait``: ``TIMEOUT`` writes, ``WIN_ATTR``
       writes that keep or change a requester ID, eight completions on
       the TX lanes while the credit is withheld

2. Checked and Found Right
==========================

The budgets below were recomputed from the requirements and the kit data
and found to hold.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Item
     - Plan
     - Recomputed
   * - Macro area
     - 12,536 um2
     - 6 x 1,404.5 + 3,387.0 + 2 x 361.2 = 12,536.2 um2
   * - Core at 56%, 1.3:1
     - 177 x 230 um
     - 175.9 x 228.7 um from 10,000 um2 of cells
   * - Four 256-byte writes
     - 18.44 cycles
     - 1,088 / 236 x 4 = 18.44, and 18.71 with OHC-A1, against 19
   * - Completions with data
     - once per 1.2 cycles at most
     - 76 bytes at 64 bytes a beat, 1.19 cycles
   * - 64-byte reads
     - one per two cycles
     - two accesses of the 1RW TAG port per read
   * - Free list
     - 256 words of 112 bits
     - 2,048 tags of 14 bits at 8 a word
   * - TAG and NPH stack
     - 209.8 um
     - 209.8 of 228.7 um
   * - Latency
     - 9 posted, 11 completion
     - 9 and 10 to 11 cycles by synchronizer phase, against 12
   * - Pins
     - fit on every edge
     - densest span ``cpl_data*``, 513 pins on 1,411 tracks
   * - SRAM timing
     - 218 ps clock-to-output, 50 ps setup and hold
     - as in the kit views, typical only, so an estimate
   * - RX capture at 200 ps insertion
     - setup and hold met
     - about 80 ps of hold and 420 ps of setup margin
   * - Routing over macros
     - M5 to M7
     - macro obstructions on M1 to M4 only
