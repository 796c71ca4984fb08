======================
gfast_fec interface
======================

gfast_fec takes the four lines' byte stream on its west edge, delivers
decoded DTUs and acknowledgments on its east edge, and is set up over APB4 on
its north edge. Everything below is what a testbench sees at the ports. How
the block works, and the derivation of its figures, is in the specification
(gfast_fec specification).


Ports
=====

All ``func`` budgets are measured against the mean register clock arrival,
with 0.283 ns setup and 0.05 ns hold uncertainty. Every input is driven by
``sg13g2_buf_4`` and every output drives 20 fF. In ``shift`` every port gets
25% of the 40 ns period.

West edge, input stream
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``fin_data[15:0]``
     - in
     - ``clk``
     - Byte pair. ``[7:0]`` comes first in stream order.
   * - ``fin_valid[1:0]``
     - in
     - ``clk``
     - ``2'b11`` a pair, ``2'b01`` a single byte in ``[7:0]``, ``2'b00``
       nothing. ``2'b10`` is illegal.
   * - ``fin_line[1:0]``
     - in
     - ``clk``
     - Line of the pair.
   * - ``fin_start``
     - in
     - ``clk``
     - First pair of a DTU. Ignored unless ``fin_valid`` is ``2'b11``.

Input delay is 3.8 ns. There is no backpressure.

East edge, AXI4-Stream
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``m_axis_tdata[31:0]``
     - out
     - ``clk``
     - Four payload bytes, the earliest in ``[7:0]``.
   * - ``m_axis_tkeep[3:0]``
     - out
     - ``clk``
     - ``4'b1111`` on every beat but the last, which has the valid bytes
       contiguous from bit 0.
   * - ``m_axis_tuser[1:0]``
     - out
     - ``clk``
     - Line of the packet.
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - Last beat of a DTU.
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - Beat valid.
   * - ``m_axis_tready``
     - in
     - ``clk``
     - Sink ready.

Input and output delay are 4.7 ns.

East edge, acknowledgments
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``ack_valid[3:0]``
     - out
     - ``clk``
     - One per line, high for one cycle per acknowledgment.
   * - ``ack_sid[47:0]``
     - out
     - ``clk``
     - SID of line l in ``[12l+11:12l]``, 0 when ``ack_sid_valid`` is low.
   * - ``ack_good[3:0]``
     - out
     - ``clk``
     - The DTU was taken (good, or a duplicate).
   * - ``ack_sid_valid[3:0]``
     - out
     - ``clk``
     - The header codeword decoded, so ``ack_sid`` is the DTU's SID.

Output delay is 4.7 ns. The fields are valid only with ``ack_valid``.

North edge, APB4
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``paddr[11:0]``
     - in
     - ``pclk``
     - Byte address. ``paddr[1:0]`` is ignored.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - ``pclk``
     - APB4 control. ``penable`` is not read.
   * - ``pwdata[31:0]``, ``pstrb[3:0]``
     - in
     - ``pclk``
     - Write data and byte strobes.
   * - ``pprot[2:0]``
     - in
     - ``pclk``
     - Ignored.
   * - ``prdata[31:0]``
     - out
     - ``pclk``
     - Read data, 0 on writes and on errors.
   * - ``pready``, ``pslverr``
     - out
     - ``pclk``
     - End of the access, and its error flag.

Input and output delay are 9.0 ns of the 20 ns period.

North edge, clocks, resets and test
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 105.984 MHz (9.435 ns) in ``func``, 25 MHz in ``shift``.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, held low for at
       least 4 ``pclk`` cycles.
   * - ``pclk``
     - in
     - APB clock, 50 MHz in ``func``, asynchronous to ``clk``, 25 MHz in
       ``shift``.
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``test_mode``
     - in
     - Opens every clock gate and passes the raw resets. Low in normal
       operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains, seven on ``clk`` and chain 7 on ``pclk``.


Input stream
============

A DTU of a line is D x N bytes, sent in interleaved order: stream position q,
counted from the DTU's ``fin_start`` pair, carries byte q div D of codeword
q mod D. A pair never spans two DTUs, so a DTU of odd length ends with a single
byte (``fin_valid = 2'b01``). Pairs of different lines may alternate in any
cycle. The last-byte cycle of a DTU is the cycle in which its last byte is on
the ``fin_*`` pins, so the first clock edge that samples it ends that cycle.

The payload of codeword c is its first N - R bytes, at DTU byte offsets
c (N - R) to c (N - R) + N - R - 1. The DTU's header is the first two payload
bytes of codeword 0, after correction, and its SID is
``{byte1[3:0], byte0}``.

Each line has a traffic contract. Consecutive DTU starts are at least
DTU_PERIOD cycles apart, and a line's rate is D N bytes per DTU_PERIOD
cycles. The four lines' rates add up to at most 1.6 Gb/s.
A line with D = 1 also needs DTU_PERIOD >= 2 ceil(N/4). The contract also
needs 7 DTU_PERIOD + ceil(D N/2) - 1 > DINT_DELAY + 2N + 40, so that no more
than eight DTUs of a line await their acknowledgment, and the read-out must
keep up with the four lines together: the sum over the lines of
S / DTU_PERIOD must not exceed 1, with S = ceil(D/2) ceil(N/2) for D >= 2
and S = 2 ceil(N/4) for D = 1. The block does not check these at enable.

The following input is dropped and counted in the line's FRAMING counter,
which counts at most one event per cycle. The data of the line's open DTU is
unaffected unless stated.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - ``fin_valid = 2'b10``
     - Dropped.
   * - Bytes of a line with no open DTU (no start seen, or all D x N bytes
       received)
     - Dropped.
   * - A single byte anywhere but the last byte of an odd-length DTU
     - Dropped. The DTU goes on without it.
   * - A pair when only one byte of the DTU remains
     - Byte ``[7:0]`` is taken as the DTU's last byte and the DTU ends. Byte
       ``[15:8]`` is dropped.
   * - A start while the line's DTU is incomplete
     - The start counts in FRAMING. The incomplete DTU is discarded without
       acknowledgment, and a new DTU opens with this pair. The discarded DTU
       uses no tag. Units it had written stay in the RAM, and if they overwrote
       unread units of an earlier DTU, that DTU is acknowledged bad as an
       overrun.
   * - Bytes of a disabled line
     - Ignored and not counted.

``fin_start`` with ``fin_valid = 2'b01`` is not a start, and the byte is
treated as data. A start less than DTU_PERIOD cycles after the line's previous
start is counted in CONTRACT, and the DTU is taken as usual. The first start
after an enable is not checked.


Output stream
=============

Every delivered DTU leaves as one packet of its P = D (N - R) payload bytes,
header included, in DTU byte order. The packet has ceil(P/4) beats with four
bytes each except the last. ``m_axis_tuser`` carries the line on every beat.
While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the beat holds
stable. Packets of different lines never interleave.

A line's packets leave in SID order, with no SID twice. A SID is missing from
the sequence only where LOST counts it (a gap given up, or released at a
disable). Each line offers the egress one DTU at a time, and the egress takes
the oldest offer, the lower line first when offers come in the same cycle. The
order between lines is therefore the order of their offers. A line's next
in-order DTU is offered only when its previous one has been taken, so under
backpressure it can leave after DTUs of other lines that were judged later.


Acknowledgments
===============

Every DTU that ends on an enabled line is acknowledged on its line's channel,
exactly once, unless it was discarded (see the table of outcomes). If its last
byte is sampled at clock edge k, ``ack_valid[l]`` is sampled high at edge
k + L and low at the edges before and after, where

.. math::

   L = \mathrm{DINT\_DELAY} + 2N + 40

with the line's DINT_DELAY and N. A bench counts edges from the one that
samples the last byte to the first one that samples ``ack_valid`` high, and
that count must be exactly L for every DTU. Two DTUs of one line never have
acknowledgments in the same cycle. Every line may have one in the same cycle
as the others.

``ack_good`` is high when the DTU was taken: released, kept waiting behind a
gap, or recognised as a duplicate of a waiting or already delivered DTU. It
is low for a DTU with a failed codeword, an overrun, a late finish, or no room
in the pool. ``ack_sid_valid`` is high when the header codeword decoded. When
it is low, ``ack_sid`` is 0 and the far end identifies the DTU by its
acknowledgment time.


Registers
=========

The register file is 32 bits wide on word addresses. Bits that no field names
read 0 and ignore writes. Per-line registers repeat for line l at
0x100 + 0x40 l. Reset values apply after ``rst_n``, and
``presetn`` changes no register.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4746_0001
   * - 0x004
     - LINE_EN
     - RW
     - ``[3:0]`` enable of line 3 to 0. Always writable. A write without
       ``pstrb[0]`` changes nothing. Reset 0.
   * - 0x008
     - STATUS
     - RO
     - ``[3:0]`` busy, ``[7:4]`` enabled, per line. Busy falls within 24
       cycles after the line's last acknowledgment and the last beat of its
       last packet, or after the last codeword report of a late DTU.
   * - 0x00C
     - CFG_ERR
     - RO
     - ``[3:0]`` lines whose enable was refused by the last write to LINE_EN
       with ``pstrb[0]``. Every such write replaces it. Reset 0.
   * - 0x010
     - FRAMING
     - RO, write clears
     - Byte l: framing errors of line l, 8 bits, saturating.
   * - 0x014
     - CONTRACT
     - RO, write clears
     - Byte l: contract events of line l, 8 bits, saturating.
   * - +0x00
     - CODE
     - RW*
     - ``[7:0]`` N, ``[12:8]`` R, ``[20:16]`` D. Reset N = 255, R = 16,
       D = 16.
   * - +0x04
     - DTU_PERIOD
     - RW*
     - ``[15:0]`` cycles. Reset 8,644.
   * - +0x08
     - DINT_DELAY
     - RW*
     - ``[15:0]`` cycles. Reset 34,314.
   * - +0x0C
     - START_SID
     - RW*
     - ``[11:0]`` expected SID loaded when the line is enabled from idle.
       Reset 0.
   * - +0x10
     - BUF
     - RW*
     - ``[2:0]`` WAIT, the good DTUs that may wait behind a gap (0 to 7).
       Reset 0. The specification gives the rule for setting it from the
       pool's 64 pages.
   * - +0x14
     - GIVEUP
     - RW*
     - ``[23:0]`` cycles a gap may wait, 0 for never. Reset 0.
   * - +0x18
     - EXP_SID
     - RO
     - ``[11:0]`` expected SID. Reset 0.
   * - +0x1C
     - PAYLOAD
     - RO
     - ``[11:0]`` P = D (N - R), ``[20:16]`` PAGES = ceil(P/256), the pool
       pages of one DTU. Updated before the write to CODE that changes them
       ends. After a CODE write that an enable would refuse, P is still
       D (N - R) of the written fields, with N - R taken modulo 256 and the
       product modulo 4,096, and PAGES is ceil(P/256).
   * - +0x20
     - GOOD
     - RO, write clears
     - ``[15:0]`` DTUs delivered, counted when the last beat is taken.
   * - +0x24
     - BAD
     - RO, write clears
     - ``[15:0]`` DTUs with a failed codeword.
   * - +0x28
     - LATE
     - RO, write clears
     - ``[15:0]`` DTUs not finished at their acknowledgment.
   * - +0x2C
     - OVERRUN
     - RO, write clears
     - ``[15:0]`` DTUs that lost data in the deinterleaver.
   * - +0x30
     - NOROOM
     - RO, write clears
     - ``[15:0]`` good DTUs refused for lack of a slot, a pool page or
       waiting room.
   * - +0x34
     - LOST
     - RO, write clears
     - ``[15:0]`` SIDs skipped by a give-up or a disable.
   * - +0x38
     - DUP
     - RO, write clears
     - ``[15:0]`` duplicates acknowledged good and dropped.
   * - +0x3C
     - CW
     - RO, write clears
     - ``[15:0]`` CW_FIXED, codewords decoded with at least one correction
       (check bytes included), ``[31:16]`` CW_FAIL, codewords that failed.
       Only codewords of DTUs with a record count. Codewords of a late DTU
       count only when reported before its acknowledgment.

Counters are 16 bits unless stated and saturate. A write to a counter register
clears a field when any of its bytes is strobed, whatever the data:
``pstrb[1:0]`` for the 16-bit counters and CW_FIXED, ``pstrb[3:2]`` for
CW_FAIL, and ``pstrb[l]`` for line l's FRAMING and CONTRACT. Events in the
clearing cycle still count, so the field then holds that cycle's increment
(1 for a single event, more for LOST or CW). A DTU acknowledged bad
is counted once, under the first that applies of OVERRUN, LATE, BAD and
NOROOM. Reads have no side effects.

RW* registers are writable only while the line is disabled and not busy.
Whether such a write is refused depends on the address and the line's state
alone, so a refused write ends with ``pslverr`` even with ``pstrb = 0``.
Otherwise ``pstrb`` selects the bytes of a write, and a write with
``pstrb = 0`` changes nothing.

Only enable bits that go from 0 to 1 are checked, line 0 first. Setting one is
refused when the line's configuration is invalid: N < 32, R < 2 or R > 16,
or D < 1 or D > 16. These limits and the field widths already keep D x N at
most 4,080 and N - R at least 16. A refused bit stays 0, the line's CFG_ERR bit is set
and the access ends with ``pslverr``. Bits of the same write that are not
refused take effect.

An enable that finds the line idle loads EXP_SID from START_SID. After a
retrain, START_SID must be the SID of the far end's first DTU. To resume a
link that kept its SID sequence, software waits until the line is idle and
copies EXP_SID into START_SID before the enable. STATUS shows a line busy
while it has an incomplete DTU, a DTU awaiting its decision or its
acknowledgment, a tag that still owes codeword reports, or any slot in use.

WAIT is not checked against the pool. Software must keep the four lines'
waiting rooms within the pool's 64 pages of 256 bytes:

.. math::

   \sum_l \mathrm{WAIT}_l \lceil P_l / 256 \rceil + S \le 64, \qquad P_l = D_l (N_l - R_l)

S is the steady need of the lines' configuration, which the specification
tabulates (Reorder pool and capacity) for four lines at 400 Mb/s and N = 255.
Where the table gives no figure, software can use S = 4 ceil(P/256) + 6 with
the largest P of the enabled lines, a bound that held at every point the cycle
model checked (four lines of one code). Where that exceeds 64 pages, as for one
line alone at D = 15 and 16 (66 and 70 pages), no WAIT meets the rule and
WAIT must be 0. Within the rule, every good DTU up to WAIT behind a gap waits
and leaves in SID order, and the next one is acknowledged bad and counted in
NOROOM. For example, four lines at D = 8, N = 255, R = 16 allow WAIT = 4 on one
line, at D = 14 WAIT = 1 on one line, while at D = 13, 15 and 16 the rule
leaves no room and WAIT must be 0. With WAIT = 0, four lines at 400 Mb/s have
no good DTU refused for room at any D from 1 to 16 in the cycle model, and on
the RTL none with the DTUs ending together at D = 15 and 16, nor with the
lines held to exactly 400 Mb/s at D = 15 and 16, starting together or 1/64
period apart (specification, Reorder pool and capacity).

APB accesses
------------

An access starts on the first ``pclk`` cycle with ``psel`` (``penable`` and
``pprot`` are not read). It crosses into the core domain over a four-phase
handshake. An access takes 9 to 11 ``pclk`` cycles from its setup cycle to
the cycle with ``pready`` high, both counted, or up to 13 for a write to CODE.
The number depends on the synchronizers in each direction and is not fixed,
so a bench must accept any. An access is refused, with ``pslverr`` high,
``prdata`` 0 and no effect, in these cases.

* The core is in reset.
* Its setup cycle ends at one of the first 10 ``pclk`` edges after
  ``presetn`` or ``rst_n`` rises. From the 12th edge on it is carried out,
  and at the 11th either can happen.
* The acknowledge of the previous access still reads high. Because ``pready``
  waits for it to fall, this never happens to back-to-back accesses.

A refused access ends in the first cycle of its access phase, or at the 4th
``pclk`` edge after ``presetn`` rises if that is later.

Other access errors end with ``pslverr`` after the normal wait: an unmapped
address (reads return 0, writes are ignored), a write to a read-only register
(ID, STATUS, CFG_ERR, EXP_SID, PAYLOAD), an RW* write to a line that is
enabled or busy (ignored), and a refused enable. ``prdata`` is 0 on every
write and on every access that ends with ``pslverr``.


Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or
resource, or says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - APB access during ``rst_n``
     - Ends at once with ``pslverr``, ``prdata`` 0, no effect.
   * - ``rst_n`` during an APB access
     - The access ends with ``pslverr`` once the bridge sees the core in
       reset, or normally if it had completed before. A held request is never
       carried out after the core's release.
   * - ``rst_n`` pulse shorter than 4 ``pclk`` cycles near an access start
     - Outside the specification. The access may be carried out once after
       the core's release while it ends with ``pslverr``.
   * - APB access during ``presetn``
     - The bridge is in reset and does not answer, as the APB master is reset
       too. A request that the core accepted before it saw ``presetn`` is
       carried out exactly once with its own data, so a write lands
       completely or not at all. Any other request is not carried out.
   * - Access in the first cycle after a reset ends
     - Ends with ``pslverr`` and no effect (see APB accesses). The first
       access after that window is carried out normally.
   * - ``rst_n`` alone in mid-traffic
     - Every line is disabled and every register reset. DTUs in flight get
       no acknowledgment, a packet in progress is cut off without
       ``m_axis_tlast``, and ``ack_valid`` and ``m_axis_tvalid`` stay low
       until the lines are enabled again.
   * - ``presetn`` alone in mid-traffic
     - Traffic, acknowledgments and registers are unaffected.
   * - Write to CODE, DTU_PERIOD, DINT_DELAY, START_SID, BUF or GIVEUP of an
       enabled or busy line
     - Ignored, with ``pslverr``, whatever ``pstrb``.
   * - Enable with an invalid configuration
     - Refused as described above.
   * - Counter cleared in the cycle of an event
     - The field holds that cycle's increment afterwards (1 for a single
       event).
   * - Enable bit cleared in mid-DTU
     - The incomplete DTU is discarded at once without acknowledgment and
       the line's input is ignored. DTUs that had ended keep their
       acknowledgment time and disposition. Once none is pending, waiting
       DTUs are released in SID order and EXP_SID moves past each, with
       skipped SIDs counted in LOST. STATUS shows the line busy until its
       last acknowledgment and packet have left.
   * - Enable bit set while the line is still busy
     - Intake resumes with the same configuration and EXP_SID is kept. A
       release of waiting DTUs that the disable had started stops, and
       those not yet released keep waiting.
   * - DTU with a SID already delivered (d >= 2048)
     - Acknowledged good, dropped, DUP + 1.
   * - DTU with the SID of a waiting DTU
     - Acknowledged good, dropped, DUP + 1, whatever its distance from
       EXP_SID. The waiting copy is delivered once.
   * - DTU ahead of a gap while WAIT DTUs of its line already wait
     - Acknowledged bad, dropped, NOROOM + 1. The far end sends it again.
   * - Payload write that finds no free pool page
     - The DTU's later writes are dropped, and it is acknowledged bad,
       NOROOM + 1. The pages it holds are freed 4 cycles after its decision.
   * - DTU ending with no free slot in its line
     - Decoded and acknowledged bad, NOROOM + 1, data dropped.
   * - Gap given up
     - GIVEUP cycles after EXP_SID last moved or a DTU began to wait, whichever
       is later, EXP_SID jumps to the nearest waiting SID, a few cycles later
       for a distant one. LOST counts the skipped SIDs, and the waiting DTUs
       leave in order. A later copy of a skipped SID is acknowledged good and
       dropped.
   * - Failed header codeword
     - Acknowledged bad with ``ack_sid_valid`` low and ``ack_sid`` 0, never
       under another DTU's SID.
   * - DTU not finished at its acknowledgment time
     - Acknowledged bad, LATE + 1, data dropped.
   * - A ninth DTU of a line ending while eight await acknowledgment
     - The ninth DTU is discarded without acknowledgment and never read out,
       CONTRACT + 1. The eight in flight are unaffected.
   * - A DTU ending on a tag that a late DTU still holds
     - Discarded without acknowledgment, CONTRACT + 1.
   * - Two lanes writing one reorder bank in one cycle
     - A correction's write-back first, then payload writes, lane 0 before
       lane 1, then a correction read, then the egress. The order is internal
       and not visible at the ports.
   * - Two lanes needing a pool page in one cycle
     - Lane 0 takes the lowest free page. Lane 1 looks again in the next
       cycle and shares that page when it wanted the same page index of the
       same DTU, or takes the next free one. Internal and not visible at the
       ports.
   * - Several acknowledgments due in one cycle
     - Each line has its own channel, so all four can be high in one cycle.
       One line never has two.
   * - Several lines offering DTUs in one cycle
     - Their packets leave in line order, each whole.
   * - ``m_axis_tready`` held low
     - The beat holds. Acknowledgments keep their times. A line's next in-order
       DTU parks in its slot until the line's offer is taken, and EXP_SID moves
       only then. Later in-order DTUs queue behind it without using waiting
       room, except after a filled gap. Then the DTUs that waited behind the
       gap count against WAIT until the release steps reach them, and later
       DTUs are judged ahead of a gap. Released and queued DTUs keep their
       slots and pages, so later good DTUs that find no free slot or page are
       acknowledged bad (NOROOM).
   * - Overrun in the deinterleaver
     - The DTU that lost data is acknowledged bad, OVERRUN + 1.
   * - A block finishing while the line's previous block still waits for the
       read-out
     - The waiting block is dropped and its DTU is acknowledged bad,
       OVERRUN + 1.
