=========================
gfast_fec specification
=========================

gfast_fec decodes the upstream Reed-Solomon FEC of the four G.fast lines of a
DPU chip and tracks their retransmissions. It takes the byte stream of the
trellis decoder on its west edge, undoes the block interleaving of each line,
decodes every codeword in one of two decoder lanes, decides for each DTU
whether it is good, and delivers the good DTUs of each line in sequence ID
(SID) order on an AXI4-Stream port on its east edge. Every DTU is acknowledged
on its line's acknowledgment channel a fixed number of cycles after its last
byte, because the return channel carries the acknowledgment in a set symbol
slot. The block is one flat hard macro on IHP SG13G2 with eight SRAMs, clocked
at 105.984 MHz, with |cell_count| standard cells (synthesis of the RTL frozen
at 76f4495).

Ports and registers are specified in the interface document
(gfast_fec interface). This document explains how the block works and derives
its main sizes and margins.


Design
======

Data flow
---------

A byte pair arrives on ``fin_*`` in every cycle at most, tagged with its line.
The pair is registered at the edge and written into the line's deinterleave
RAM, where a whole DTU (one interleave block) is collected. In the cycle after
a block's last byte the read-out takes it over and moves it, codeword by
codeword, into the rings of the two lanes. Each lane computes the syndromes of
a codeword from its ring at one byte per cycle, and passes the raw payload on
to the reorder buffer as it reads it. The lane's key-equation solver then
finds the error locations and values, and corrects the payload in the reorder
buffer by read-modify-write. The DTU tracker collects the codeword results of
each DTU, acknowledges the DTU at its fixed time, and releases good DTUs in SID
order to the egress, which reads them out of the reorder buffer as one
AXI4-Stream packet each.

::

     west                          logic band                              east
    fin_* --> fin_capture --> dint_line x4 --> dint_readout --> fec_lane 0 --+
                                  |                         \-> fec_lane 1 --+
                           2P 1024x32 RAM                       256x32 RAM   |
                            (one per line)                     (one per lane)|
                                                                             v
                       m_axis_* <-- axis_egress <-- reorder_buffer <-- dtu_tracker --> ack_*
                                                    2 x 1P 1024x64

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules
     - Function
   * - Input
     - ``fin_capture``
     - Registers the west ports with no logic in front of the flops.
   * - Deinterleaver
     - ``dint_line`` x4, ``dint_readout``
     - In-place block deinterleave per line on a two-port RAM, and the
       read-out that feeds the lanes from all four lines.
   * - Lanes
     - ``fec_lane`` x2 with ``syndrome_unit``, ``kes``, ``chien_forney``,
       ``correction_queue``
     - One 256-byte ring per line in the lane's RAM, per-line syndrome
       contexts, inverse-free Berlekamp-Massey, Chien search and Forney
       values, and the queue of corrections to the reorder pool.
   * - DTU tracker
     - ``dtu_tracker`` with ``dtu_line`` x4, ``reorder_buffer``,
       ``axis_egress``
     - Records per DTU, acknowledgments, SID order, the reorder pool on two
       1024x64 banks, and the egress.
   * - Registers
     - ``apb_bridge`` (``pclk``), ``fec_regs`` (``clk``)
     - APB4 slave and the register file, joined by a four-phase handshake.
   * - Wrappers
     - ``sram_*``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - Every RAM, clock gate and synchronizer sits behind one.

The block has exactly two lanes. The top parameter ``LANES`` is 2 and must
stay so, because the read-out is built for two lanes and the eight RAMs are
sized for two. Two lanes also give the throughput the four lines need.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 8 16 16

   * - Use
     - Kit macro
     - Count
     - Size (um)
     - Clock-to-out, slow
   * - Deinterleave, one per line
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 4
     - 685.49 x 385.37
     - 7.41 ns
   * - Codeword rings, one per lane
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2
     - 416.64 x 118.78
     - 5.13 ns
   * - Reorder pool, two banks
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 2
     - 784.48 x 336.46
     - 7.27 ns

The deinterleave RAM has two ports because the in-place scheme writes and
reads every unit. A line at the full pair rate needs one write per cycle on
port A, and the read-out needs port B to catch up after a block ends. A 1024x32
RAM holds up to 1,024 units of four bytes, which covers D x N up to 4,080
bytes with the dummy rows and columns of odd D and N. Every RAM read is
registered at the macro's pins with no logic in between, ``A_DLY`` is tied
high and the BIST pins are tied off in the wrappers.

The two ports of a deinterleave RAM meet on one word only after an overrun has
already been flagged. The wrapper then drops the port B read, because the
macro's result for a read and a write of one address in one cycle is
undefined.

The reorder pool is 2,048 words of 8 bytes (16 KB), with the bank chosen by
bit 0 of the word address. Its clients and their order are given under Reorder
pool and capacity.

Codes and decoding
==================

Field and generator
-------------------

A DTU is D codewords of N bytes, with R check bytes each (N from 32 to 255, R
from 2 to 16, D from 1 to 16, D x N at most 4,080 and N - R at least 2). The
field and generator are those of ITU-T G.9701. GF(256) is built on
p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D) with alpha = 0x02, and

.. math::

   g(x) = \prod_{i=0}^{R-1} (x - \alpha^i).

Byte p of a codeword (p = 0 is sent first) is the coefficient of x^(N-1-p), so
a shortened code simply has fewer leading zero coefficients. The payload is the
first N - R bytes, and the DTU header is the first two payload bytes of
codeword 0. Its SID is ``{byte1[3:0], byte0}``.

Syndromes and error locations
-----------------------------

The lane evaluates the received word at the generator's roots by Horner's
rule, one byte per cycle:

.. math::

   S_k = r(\alpha^k), \qquad S_k \leftarrow S_k \alpha^k + r_p, \qquad k = 0 \ldots R-1.

Inverse-free Berlekamp-Massey runs over all R syndromes at one iteration per
cycle and gives the locator Lambda(x) with Lambda_0 = 1 and degree L. The
codeword fails when L > t = floor(R/2). The evaluator is

.. math::

   \Omega(x) = S(x)\Lambda(x)\ \mathrm{mod}\ x^R, \qquad S(x) = \sum_{k=0}^{R-1} S_k x^k .

Chien search tests the degree positions e = 0 to N-1, one per cycle, with
x = alpha^(-e). A root at e is an error at byte p = N-1-e with locator
X = alpha^e. The codeword also fails when the number of roots found differs
from L, which catches a locator whose roots fall in the part that shortening
removed.

Error values for roots from alpha^0
-----------------------------------

With syndromes S_k for k = b to b+R-1, a single error of value Y at locator X
contributes Y X^(b+k) to S_(b+k). Working Omega out at X^-1 gives the general
Forney form

.. math::

   Y_j = X_j^{\,1-b}\, \frac{\Omega(X_j^{-1})}{\Lambda'(X_j^{-1})} .

The reference paper (Iliev and Hristov, *Analysis of Reed-Solomon Codes:
Application to Digital Video Broadcasting Systems*, section III.C, equation 12)
gives Y = Omega(X^-1) / sigma'(X^-1). That is the case b = 1 of a generator
with roots from alpha^1 (its section II uses alpha^1 to alpha^32). G.9701's
roots start at alpha^0, so b = 0 and every value needs the factor X_j. In
characteristic 2 the formal derivative keeps only the odd terms, so
x Lambda'(x) is the odd part of Lambda, and we compute

.. math::

   Y = \frac{\Omega(x)}{\Lambda_{odd}(x)}\Big|_{x = X^{-1}}, \qquad
   \Lambda_{odd}(x) = \sum_{i\ \mathrm{odd}} \Lambda_i x^i ,

which needs no extra multiplier. The corrected byte is the raw byte XOR Y.

As an example take R = 2 and one error of value 0x10 at e = 3, so
X = alpha^3 = 0x08. The syndromes are S_0 = 0x10 and S_1 = 0x80, the locator is
1 + 0x08 x, and Omega = 0x10 (its x term cancels). Lambda_odd(X^-1) = 1 gives
Y = 0x10. The paper's form divides by Lambda'(X^-1) = 0x08 instead and gives
0x02, which is wrong by exactly X.


Lane timing
-----------

A lane fetches syndrome work from its rings among the lines whose ring in
that lane holds words and that are not held by the solver queue (below). The
read-out ranks the lines in two ways. A line is critical when its slack is
below 128 cycles. Critical lines go first, least slack first, and all the
others go in the read-out's line order, which puts the oldest work first:

1. Due lines, which have no block in the read-out and whose next block
   completes within 256 cycles at the full pair rate, soonest first.
2. Lines whose blocks have all been read out but whose rings still hold
   words, by the same time.
3. Lines with a block in the read-out, oldest block first.
4. The others.

Ties go to the lower line. An idle or disabled line, or one whose DTU is
open while its rings are empty, never takes a place ahead of a line that the
lane can fetch from.

For a line whose block the read-out holds, the slack is the read-out's own
(see below). For a line whose block has been read out, it is the time until
that line's next block could be overwritten, the later of the block's
completion at the full pair rate and the next start, no sooner than
DTU_PERIOD after the last one. Until then the lanes must clear the line's
rings, or the read-out of that block stalls on them.

The order serves the pool. Four lines at 400 Mb/s take about 94% of the
lanes (Waiting room at the standard configuration), so while the next
blocks are written every line must be read at least as fast as its writer
and little is left over. A line behind the oldest block is read only when
it becomes critical, so it is held at about 128 cycles of slack, no faster
than its writer needs, and everything else goes to the oldest block. That
block's DTU then finishes well before the others and leaves the pool, and
the next oldest takes the lead, so the lines' DTUs finish one after the
other at every phase that was run (``+test=fourlines``, ``+test=workload``,
Reorder pool and capacity). Lines below 256 cycles are not taken ahead of
the oldest block: every line would then be held at 256 cycles, the oldest
block could not get ahead, and the four DTUs of a round would finish
together and fill the pool. The threshold of 128 cycles is what a line at
the full pair rate beside older blocks needs against the lanes' stalls; at
64 cycles a D = 3 line beside three held blocks, beyond the rate sum,
overruns (Open items, Held blocks beyond the rate sum).

A finished syndrome set moves into a two-entry queue in front of the solver in the cycle its last byte
enters, which frees the line's context at once, so a line with short
codewords is not held up behind a long codeword's solve. Only when the queue
is full does the context stay held until the set is copied in, and the lane
then skips that line. The solver's results come out in the order it takes
codewords, which is in order within a line but not across lines. The Chien
search takes a single cycle when L = 0 or L > t, and the locator is held to
nine coefficients, which is exact whenever L <= t. A codeword counts as fixed
when it decodes with L > 0, so corrections that fall only in check bytes count
too. Every word that carries payload is written to the reorder pool at byte
offset c (N - R) + 4w of the DTU, for word w of codeword c.

From the last syndrome byte to the codeword's report, with the solver free, a
lane takes the cycles below. W is the wait for a reorder bank, at most 3k + 1
cycles while the pool is otherwise idle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Codeword
     - Cycles
   * - No search needed (L = 0 or L > t)
     - R + t + 8
   * - Searched, no error found
     - R + t + N + 7
   * - k corrections
     - R + t + N + 8 + k + W

For one D = 1 codeword with 1, 8, 8 and 3 corrections at N = 32, 32, 255 and
100, W was 4, 8, 24 and 10 cycles, so 8 corrections at R = 16 take 80 cycles
at N = 32 and 319 at N = 255. When
four lines end blocks together, codewords queue at the Chien search for up to
about 4N cycles (1,047 cycles measured at N = 255).

Deinterleaving
==============

Units and addresses
-------------------

The interleaver sends byte j of codeword i at stream position q = j D + i. We
store a block in units of two codewords by two columns, one unit per 32-bit
word, with a dummy row where D is odd and a dummy column where N is odd. With
Dh = ceil(D/2) and Nh = ceil(N/2) a block has W = Dh Nh units. A unit is
written when its last real byte arrives, so the units of a block are written
in the order m = J Dh + I (unit I of the rows, J of the columns) and read in
codeword order k = I Nh + J.

The block is deinterleaved in place. Block b writes unit m at address
m s_b mod (W-1), and the last unit at W-1, with s_0 = 1 and
s_(b+1) = s_b Dh mod (W-1). Since W = Dh Nh is 1 modulo W-1,

.. math::

   k D_h = I N_h D_h + J D_h \equiv I + J D_h = m \quad (\mathrm{mod}\ W-1),

so the unit with read index k sits at k s_(b+1). Block b is therefore read at
the addresses in the order that block b+1 writes them, and each write lands
on a unit that has just been read. Dh and W-1 are coprime, so every stride is a
permutation. The deinterleaver captures s_(b+1) as the address of unit m = Dh
of block b. For D <= 2 the stride is always 1, so write and read order agree
and every block is written from address 0 up. For D = 1 a unit is four
consecutive bytes of the one codeword.

Each line keeps a one-column staging register of D bytes and a one-entry write
queue for the pair that completes two units at the end of an odd column. The
line's context (address, stride, row, column) is selected and updated in the
cycle of the line change, so line changes cost no bubble.

The stride chain goes back to s = 1 only while the line is disabled and the
read-out holds none of its blocks. The line's three-bit tag keeps counting
across a disable, and only a reset clears it. A DTU cut short by a new start
or by a disable uses no tag and no stride step. Its units already written stay
in the RAM, and they are flagged as an overrun if they land on unread data.
The values derived from the line's configuration (Dh, Nh, W, the last unit
and the address wrap point) are registers on the free-running clock, not the
line's gated clock. They settle 3 cycles after a CODE write (the wrap point
4), and the register file carries out the next LINE_EN write no sooner than
11 cycles after it, so they hold the new configuration in the cycle the
enable takes effect.

Worked example, D = 3 and N = 5
-------------------------------

Here Dh = 2, Nh = 3, W = 6 and W-1 = 5. Row 3 and column 5 are dummies. The
units complete at these stream positions:

====  ==========  ===========  =================  ============
m     unit (I,J)  codewords    columns            completed at
====  ==========  ===========  =================  ============
0     (0,0)       0, 1         0, 1               q = 4
1     (1,0)       2            0, 1               q = 5
2     (0,1)       0, 1         2, 3               q = 10
3     (1,1)       2            2, 3               q = 11
4     (0,2)       0, 1         4                  q = 13
5     (1,2)       2            4                  q = 14
====  ==========  ===========  =================  ============

The strides run 1, 2, 4, 3, 1 and so on. The first three blocks use these
addresses:

=======  ======  ========================  ==========================
Block    Stride  Write address of m = 0-5  Read address of k = 0-5
=======  ======  ========================  ==========================
0        1       0 1 2 3 4 5               0 2 4 1 3 5
1        2       0 2 4 1 3 5               0 4 3 2 1 5
2        4       0 4 3 2 1 5               0 3 1 4 2 5
=======  ======  ========================  ==========================

Each block's write order is the read order of the block before it. Unit (0,0)
is the word {(1,1), (0,1), (1,0), (0,0)} from byte 3 down to byte 0, where
(row, column) names a byte.

Read-out and lanes
------------------

The line hands a block to the read-out in the cycle after its last byte,
before a queued last unit is written. That is safe because the read-out takes
read index W-1 last, and for small D every cycle counts. A line's next block
waits in a one-entry pending register. A block that finishes while another
still waits there replaces it, and the older DTU is acknowledged bad as an
overrun.

For D >= 2 the read-out reads two units in a two-cycle step and packs the four
bytes of codeword 2I and of codeword 2I+1 into one word each, for two lanes.
Codeword c of a DTU goes to lane (n + c) mod 2, where the count n is shared
by all lines and advances by D whenever a block's first step is taken. A
lost block does not advance it. With D = 3 the lanes get codewords 0, 1, 0
from the first block of any line and 1, 0, 1 from the next, so lines of one
odd depth load both lanes equally in every round. With a count per line, four
lines at D = 15 ending together all put their odd codeword on the same lane,
which then carried 32 of the round's 60 codewords. A codeword
starts at a word boundary of its ring and takes ceil(N/4) words.

D = 1 also takes two cycles per step and sends one word, so the read-out moves
four bytes where the stream brings up to four. A line that sends D = 1 DTUs
back to back at the full pair rate therefore needs

.. math::

   \mathrm{DTU\_PERIOD} \ge 2 \lceil N/4 \rceil ,

which is one cycle more than the DTU itself takes when N mod 4 is 1 or 2
(N = 33 needs 18 cycles, and N = 255 needs 128, the same as its arrival).

The read-out serves one line per step and switches lines only between steps.
A line with a second block waiting in the pending register goes first. The
others are ranked by their slack, the cycles left before the line's next
block could reach the first unit not yet read at the full pair rate. While
the next block is being written, the slack is twice the read index less the
write index. Before it starts, the slack adds the cycles still to wait for
it, which a per-line countdown from DTU_PERIOD gives, so a line whose next
start is near counts as short of time even before its writer runs. A line
with less than 256 cycles of slack is urgent, and urgent lines go by least
slack. The other lines go oldest block first, which keeps a long block from
waiting behind a line that sends small DTUs back to back. Blocks handed over
in the same cycle count the lower line as older. The order is registered,
so it is one cycle old. A write that reaches a unit not yet read is an
overrun, and the DTU that lost data is acknowledged bad and counted.


DTU tracker
===========

Dispositions
------------

A DTU is good when all D codewords decode, no overrun touched it, it was not
late, and its payload found room in the pool. The tracker decides a DTU as
soon as its last codeword report is in, and at the latest in the cycle before
its acknowledgment. The acknowledgment keeps its fixed time and carries the
decision. Deciding early lets a good DTU leave for the egress about DINT_DELAY
cycles sooner than its acknowledgment, which is what keeps the pool from
filling at the full rate (see Reorder pool and capacity). A codeword report,
an overrun or a lost block counts only when its pulse comes at least 3 cycles
before the acknowledgment cycle, and a DTU whose last report comes later is
late. The DTU's SID is taken from its first report of codeword 0.

The tracker keeps an expected SID E per line, and a count Q of in-order DTUs
queued behind the line's egress offer, whose SIDs are E to E + Q - 1. A good
DTU with SID s, d = (s - E) mod 4096 and q = (s - E - Q) mod 4096 is handled
as follows.

1. If a waiting or queued DTU of the line has SID s, the DTU is a duplicate.
   It is acknowledged good and dropped, and DUP counts it. This check comes
   before the distances, d = 0 included.
2. With q = 0 the DTU is in order. When the offer is free and nothing is
   queued, it is handed to the egress and E increments. Otherwise it queues
   in its slot without the room check and Q increments. Queued DTUs, and then
   waiting DTUs whose SID equals E, are handed over in SID order, one release
   step every other cycle, and each moves E on.
3. With 1 <= q and d < 2048 the DTU is ahead of a gap. It waits in its slot if
   fewer than WAIT DTUs of the line are waiting (queued ones do not count),
   and is otherwise acknowledged bad and dropped (NOROOM).
4. With d >= 2048 the SID was delivered already. The DTU is acknowledged good
   and dropped (DUP).

Queuing keeps a line that sends small DTUs from losing good ones while the
egress is busy with other lines' packets. For example a D = 1 line beside
three D = 16 lines decides a DTU every 540 cycles, while the egress may need
about 3,000 cycles for three large packets. While the egress holds the offer,
DTUs that waited behind a gap which has since been filled still count as
waiting room until the release steps reach them.

A bad DTU is dropped and acknowledged bad. When the header codeword failed,
the acknowledgment carries ``ack_sid_valid`` low and SID 0, and the far end
identifies the DTU by its acknowledgment time. The tracker never substitutes
the expected SID.

Decision pipeline
-----------------

A line decides one DTU at a time in a two-cycle pipeline. In the first cycle
the DTU's SID is looked up among the waiting SIDs, and in the second the
disposition is made and E, the slot and the offer are updated. A DTU enters
the pipeline in one of two ways.

* At its freeze time, two cycles before its acknowledgment cycle, when it has
  not been decided yet. This entry cannot wait, because the acknowledgment
  is loaded from the second cycle.
* Early, once its record owes no report. Only the line's oldest undecided
  DTU can enter early, so a line's DTUs are decided in the order they ended.
  It enters when the pipeline is empty and no undecided DTU of the line
  reaches its freeze time in the same or the next cycle. Otherwise it waits,
  and at the latest it enters at its own freeze time.

So a line's decisions are at least four cycles apart, and each sees the E
that the previous one left. A lane reports a line's codewords in order, and
only after the codeword's corrections have been written, so a DTU whose
record owes no report is complete in the pool. An early decision is stored in the DTU's record
with its SID, and the record stays until the acknowledgment has been sent
from it at the fixed time. Per line and per cycle at most one of a decision,
a release step and a give-up changes E. A decision goes first, and a release
step or give-up that finds the comparators busy waits a cycle.

Egress offers
-------------

Each line offers the egress one DTU at a time. The egress takes the oldest
offer, and the lower line first when two lines offer in the same cycle. While
a line's offer is still occupied, its next in-order DTUs queue in their own
slots without the room check (Q in Dispositions), and E advances as each is
handed over. So under egress backpressure EXP_SID lags the DTUs already
decided in order, and packets of different lines leave in the order of their
offers. The egress reads the pool at one 8-byte word every 2 cycles into a
three-word queue. A word holds its entry for 4 cycles from the read, so three
entries keep one beat per cycle on the port. The egress looks up a DTU's
first page when it takes the DTU, and each later page while it reads the one
before, so reads run on across a page end. It gives a page back once it has
read the page's last word. Between the packets of DTUs released back to back
the egress spends 6 cycles on the release, the start and the first page's
lookup. The pool grants the egress read after the payload writes and
corrections of the same bank, so under the lanes' traffic a read can be
delayed and the packet then has idle cycles.

Reorder pool and capacity
-------------------------

The pool is 64 pages of 32 words (256 bytes), shared by the four lines. A
DTU's payload byte o lies in page index o / 256 of the DTU, so a DTU of
P = D (N - R) bytes uses up to ceil(P/256) pages (16 at D = 16, N = 255). A
page table of 64 entries maps (line, slot, page index) to a page. A page is
taken, the lowest free one, by the first payload write into its page index,
and given back as soon as the egress has read its last word. A payload
write that finds no free page marks its DTU short, the DTU's later writes
are dropped, and it is decided NOROOM. One page is taken per cycle, lane 0
first. A lane that did not take a page looks the table up again in the next
cycle, so when both lanes start on the same page index they share the page
that lane 0 took.

Every held write and correction looks its page up again in each cycle until
it is granted, and one whose DTU's record has closed is dropped. The pages
of a dropped DTU go back 4 cycles after its decision, by which time a
correction granted before the record closed has written its byte back.

Each line has 15 slots, which now only name its DTUs from their end until
they are dropped or their packet has left. A DTU takes the lowest free slot
of its line at its last byte, and a DTU that finds none is decided NOROOM.

The pool's two banks serve payload writes from both lanes, the lanes'
corrections and the egress. A correction's write-back goes first, then the
payload writes (lane 0 first), then one correction read, then the egress.
Payload goes ahead of corrections because a correction can wait without
harm, while a held payload write stalls its lane's syndrome pass. A payload
write that straddles both banks waits until it has both, and one that
straddles two pages is done as two writes. A lane's correction waits behind
its own held payload write. Each lane issues at most one payload write every
3 cycles.

The pool holds what is written and not yet read. In steady traffic a line's
DTU is written during its decoding, about one DTU period, and read out soon
after its last codeword. The worst phases are four lines whose DTUs end or
start together, because each line's read-out must then keep pace with its
next block while the lanes finish the oldest block first (Lane timing). Four
lines at 400 Mb/s and D = 16, N = 255 need 46 pages at R = 2 and 43 at
R = 16 with their DTUs ending together, and 18 to 19 pages when their ends
are a quarter period apart. At D = 15 they need 58 and 55 pages. With each
line held to exactly 400 Mb/s the worst of ten start phases needs 54 and 52
pages at D = 13, 44 and 43 at D = 14, 58 and 55 at D = 15, and 52 and 50 at
D = 16 (``python3 -m model.report --policies``, which runs these phases at
D = 13 to 16 only). At every D from 1 to 16, with R = 2 or 16, no DTU is
refused in the cycle model (``--pool``), nor at D = 13 to 16 at exactly
400 Mb/s (``--policies``). On the RTL none is refused with the lines ending
together at D = 15 and 16 (``+test=fourlines``), at exactly 400 Mb/s at
D = 15 and 16 with the lines starting together or 1/64 period apart
(``+test=workload``), and in 96 random exact-rate points at D = 7 to 16
with R from 2 to 16, random start offsets, pacings, errors and DINT_DELAY
(``python3 scripts/pool_sweep.py``). What is left over is room for DTUs
waiting behind a gap.

The waiting room of line l is WAIT_l DTUs (register BUF, 0 to 7). Software
must keep

.. math::

   \sum_l \mathrm{WAIT}_l \lceil P_l / 256 \rceil + S \le 64

where S is the steady need of the four lines' configuration from the table
below. With that, every good DTU up to WAIT behind a gap waits and leaves in
SID order, and the next one is acknowledged bad and counted in NOROOM. A
setting above the rule is not refused, but then a line's DTUs can be decided
NOROOM for lack of a page while another line's DTUs wait. For four lines at
N = 255, S is at most 58 pages (table below), so WAIT = 0 always meets the
rule. For configurations that the table does not give, S <= 4 ceil(P/256) +
6 held at every point the model checked (five other codes at N = 64 to 200
among them), and software can use that bound with the largest P of the
enabled lines. The constant comes from D = 1 at R = 16, where S is 10
pages against four DTUs of one page. Every point checked had four lines of
one code, so the bound counts four lines even when fewer are enabled. Where
it exceeds 64 pages, as for one line alone at D = 15 and 16 (66 and 70
pages), no WAIT meets the rule and WAIT must be 0.

.. list-table:: Steady need of four lines at 400 Mb/s, N = 255: ending together (cycle model, ``--pool``), and at D = 13 to 16 the worse of that and the exact-rate phases (``--policies``)
   :header-rows: 1
   :widths: 8 18 18 28 28

   * - D
     - Pages per DTU, R = 2 / 16
     - Pages needed S, R = 2 / 16
     - WAIT for one line, R = 2 / 16
     - DTUs refused, short, late or overrun at 64 pages, R = 2 / 16
   * - 1
     - 1 / 1
     - 9 / 10
     - 7 / 7
     - none
   * - 2
     - 2 / 2
     - 14 / 12
     - 7 / 7
     - none
   * - 3
     - 3 / 3
     - 17 / 16
     - 7 / 7
     - none
   * - 4
     - 4 / 4
     - 16 / 15
     - 7 / 7
     - none
   * - 5
     - 5 / 5
     - 23 / 22
     - 7 / 7
     - none
   * - 6
     - 6 / 6
     - 18 / 18
     - 7 / 7
     - none
   * - 7
     - 7 / 7
     - 30 / 29
     - 4 / 5
     - none
   * - 8
     - 8 / 8
     - 27 / 26
     - 4 / 4
     - none
   * - 9
     - 9 / 9
     - 36 / 36
     - 3 / 3
     - none
   * - 10
     - 10 / 10
     - 30 / 30
     - 3 / 3
     - none
   * - 11
     - 11 / 11
     - 44 / 44
     - 1 / 1
     - none
   * - 12
     - 12 / 12
     - 36 / 36
     - 2 / 2
     - none
   * - 13
     - 13 / 13
     - 54 / 52
     - 0 / 0
     - none
   * - 14
     - 14 / 14
     - 44 / 43
     - 1 / 1
     - none
   * - 15
     - 15 / 15
     - 58 / 55
     - 0 / 0
     - none
   * - 16
     - 16 / 15
     - 52 / 50
     - 0 / 0
     - none

For example, four lines at D = 8, N = 255, R = 16 need S = 26 pages, which
leaves 38 pages, so one line can hold four DTUs of 8 pages behind a gap
(WAIT = 4) while the others keep WAIT = 0. The model runs the rule's edge at
D = 12 (WAIT = 2): line 0 loses SID 2, which comes again two DTUs later, and
SIDs 3 and 4 wait and leave in order. One past the edge, at D = 13 with
WAIT = 1 and the DTUs ending together (47 to 50 pages), SID 4 is
acknowledged bad (NOROOM), sent again and delivered in order; with WAIT = 2
the pool runs short. At D = 13, 15 and 16 the worst phase leaves no room for
a whole DTU, so no good DTU can wait behind a gap at the standard
configuration (see Open items), and at D = 14 one line may hold one.

The limit follows from the lanes' margin. Two lanes decode 2 bytes per cycle,
and four lines at 400 Mb/s offer 4 x 0.4718 = 1.887, so the lanes have 6.0%
in hand. Each line holds one block in place, so its read-out must stay ahead
of its next block, which arrives at 0.4718 bytes per cycle from the cycle
after the last one ended. When four blocks end together, each line therefore
takes at least 0.4718 bytes per cycle of the lanes, and the line served first
gets at most 2 - 3 x 0.4718 = 0.585. Its DTU finishes no sooner than 0.807 of
a DTU period after its last byte, whatever the order, and by then each of the
other lines has decoded at least what its next block has brought, 0.807 of a
DTU. So the pool holds one whole DTU and three partial ones at that cycle
(N = 255, figures from ``python3 -m model.report --policies``):

.. list-table:: Pages held when the first of four aligned DTUs finishes
   :header-rows: 1
   :widths: 8 18 18 16 22 18

   * - D
     - Pages per DTU, R = 16 / 2
     - Four whole DTUs
     - First finish (cycles)
     - Pages held, R = 16 / 2
     - Pages left
   * - 13
     - 13 / 13
     - 52 / 52
     - 5,670
     - 43 / 46
     - 21 / 18
   * - 14
     - 14 / 14
     - 56 / 56
     - 6,106
     - 47 / 50
     - 17 / 14
   * - 15
     - 15 / 15
     - 60 / 60
     - 6,542
     - 51 / 51
     - 13 / 13
   * - 16
     - 15 / 16
     - 60 / 64
     - 6,978
     - 54 / 55
     - 10 / 9

The figure takes each line's decoding as far as its arrival. That holds while
the read-out keeps every line as far ahead of its writer as the line's two
rings can hold (512 bytes, which the 256-cycle urgency of the read-out
aims at). A lane order with less lead parks the difference in the rings and
holds fewer pages. At this lead no order leaves room for a whole DTU at
D = 15 and 16, because 9 to 13 pages are left against DTUs of 15 or 16. The
built lanes read the lines behind the oldest block only when they are
critical, about 128 cycles ahead of their writers, so at D = 16 they hold
fewer pages than the figure. At the worst phase the built order leaves room
for one whole DTU at D = 14 and none at D = 13, 15 and 16 (table below).

The cycle model agrees. The table gives the pages needed at the worst of ten
start phases (the lines together, staggered, or in pairs, up to 1/8 period
apart), with each line held to exactly 400 Mb/s and a large pool
(``python3 -m model.report --policies``). The second row is the order of
``506759f``, whose lanes took close lines (256 cycles) ahead of the oldest
block. "Lanes oldest first" has the lanes follow the read-out's order (rule
``syndrome = priority``), and the last order also lowers the urgency
threshold to 128 cycles. Both are variants of the order before ``66ef4f9``,
and neither is built.

.. list-table:: Pages needed at the worst phase, D = 13 to 16, R = 2 / 16
   :header-rows: 1
   :widths: 30 10 10 10 10 30

   * - Order
     - D = 13
     - D = 14
     - D = 15
     - D = 16
     - Whole DTUs that fit
   * - Built
     - 54 / 52
     - 44 / 43
     - 58 / 55
     - 52 / 50
     - one at D = 14
   * - Critical, close, then in order (``506759f``)
     - 60 / 60
     - 54 / 54
     - 68 / 67
     - 62 / 60
     - none
   * - Close, then due (the order before ``66ef4f9``)
     - 60 / 60
     - 61 / 60
     - 69 / 68
     - 68 / 62
     - none
   * - Lanes oldest first
     - 52 / 52
     - 54 / 53
     - 59 / 59
     - 62 / 59
     - none
   * - Lanes oldest first, urgent below 128
     - 52 / 51
     - 44 / 42
     - 57 / 56
     - 52 / 50
     - one at D = 14, and at D = 13 with R = 16 (13 pages left)

The worst cases of ``--report`` and ``--rules`` (24 cases) were also run
with the last two orders. With the read-out's urgency threshold at 64 cycles
a D = 3 line beside three held blocks overruns 7 DTUs, so the lead cannot be
cut much further. The two orders had no late or overrun DTU there, but
DINT_DELAY was derived for the built order and random traffic was not run
with them. The built order has no late or overrun DTU in the seven cases of
``--rules``. Reserving pages for the waiting
room or giving pages back sooner cannot help. A good DTU's pages can go back
only after its decision and at the egress's 4 bytes per cycle, which the
pool already does, and reserved pages are taken from the DTUs in decoding,
which then go short. These two were argued, not run.

Note that the model's steady need (``--pool``) is measured with the lines
sharing the stream pair by pair or a quarter period apart. With each line
held to exactly 400 Mb/s the built rules need more at D = 13 and 16 (54 and
52 pages at R = 2, against 50 and 46), and the table of S above takes the
larger. At 64 pages they refuse no DTU at D = 13 to 16 at exactly 400 Mb/s
(``--policies``).

Tags and DTUs in flight
-----------------------

Each line numbers its DTUs with a three-bit tag that counts at every block.
The tag names the DTU's record in the tracker and travels with its codewords
through the read-out and the lanes, so a tag stays taken from the DTU's last
byte until both its acknowledgment has gone and its last codeword report has
come. Eight tags let four lines at 400 Mb/s send D = 1, N = 255 DTUs, whose
acknowledgment comes about five DTU periods after their end.

A ninth DTU that ends while eight of its line still await acknowledgment
would need the tag of the oldest of them. The tracker tells each deinterleaver
which tags are taken, so the ninth DTU is discarded without acknowledgment
and counted under CONTRACT, its block is never handed to the read-out, and
the tag count does not move. The eight DTUs in flight are unaffected. A DTU
whose tag still owes reports from a DTU that was late is discarded the same
way.

A late DTU is acknowledged bad and gives up its slot and pages. Its remaining
payload writes and corrections are dropped, and its remaining codeword
reports are only counted off, which may happen in the cycle of the
acknowledgment itself.

Each acknowledged bad DTU is counted once, under the first that applies of
OVERRUN, LATE, BAD and NOROOM.

Give-up, disable and enable
---------------------------

The give-up timer of a line runs while a DTU of the line waits, and restarts
whenever E advances, so it measures the current gap rather than the age of the
oldest waiting DTU. When it reaches GIVEUP, the tracker searches forward from
E one SID per cycle, and E jumps to the nearest waiting SID when the search
finds it, a few cycles after the timer ran out. A DTU that starts waiting
or queues while the search runs stops it, and the search starts again from
E. LOST counts the skipped SIDs, and the release steps go on from there.
GIVEUP = 0 turns this off.

Clearing a line's enable bit discards its incomplete DTU at once, without an
acknowledgment, and the line ignores its input. DTUs that had ended keep their
acknowledgment time and disposition. Once none of them awaits its decision,
and as long as the line stays disabled, the waiting DTUs are released in SID
order, and E moves past each of them as after a give-up, with the skipped SIDs
counted as LOST. Setting the enable bit again stops this, and DTUs not yet
released keep waiting. The line is busy while it has an open DTU, a record
that awaits its decision or its acknowledgment, a tag that still owes
codeword reports, a decision in progress, or any slot in use. This is the
busy bit of STATUS, and RW* registers can be written only while it is low.

Setting the enable bit of an idle line loads E from START_SID. After a retrain,
START_SID must be the first SID the far end sends. To resume a link that kept
its sequence, software copies EXP_SID into START_SID while the line is idle,
because it cannot know whether the line went idle before the enable. Setting
the bit while the line is still busy resumes intake with the same
configuration and keeps E.

The far end must never have more than 2,048 DTUs unacknowledged. Otherwise an
old retransmission lands in the ahead half of the SID window and is taken for
a new DTU.


Traffic contract and acknowledgment timing
==========================================

Traffic contract
----------------

The stream carries at most one byte pair per cycle, of one line, with no
backpressure. A line may send at the full pair rate within a DTU, and lines
may alternate on any pair. The contract is per line: consecutive DTU starts
are at least DTU_PERIOD cycles apart, counted from start to start, and a
line's rate is D N bytes per DTU_PERIOD cycles. At 400 Mb/s
a line sends 0.4718 bytes per cycle, so a 4,080-byte DTU takes 8,648 cycles.
The reset value of DTU_PERIOD, 8,644 cycles, corresponds to 400.2 Mb/s. The
four lines' rates add up to at most 1.6 Gb/s, and a line with D = 1 also needs
DTU_PERIOD >= 2 ceil(N/4) (see Read-out and lanes). The read-out serves one
line per step, so the lines together must also leave it time,

.. math::

   \sum_l \frac{S_l}{\mathrm{DTU\_PERIOD}_l} \le 1 ,

where a block takes S = ceil(D/2) ceil(N/2) cycles of the read-out for
D >= 2 and S = 2 ceil(N/4) for D = 1. Four D = 16, N = 255 lines at the reset
period use 0.47 of it, but four D = 1, N = 33 lines at 400 Mb/s would need 72
cycles in every 70. A start that comes sooner
than DTU_PERIOD is counted under CONTRACT and the DTU is still taken. The first
start after an enable is not checked.

Acknowledgment latency
----------------------

Every DTU is acknowledged exactly L = DINT_DELAY + 2N + 40 cycles after the
cycle that carried its last byte, which is the requirement's bound taken as
the constant. Because tags are three bits, no more than eight DTUs of a line
may lie between last byte and acknowledgment. The last bytes of nine
consecutive DTUs can be as close as 7 DTU_PERIOD + ceil(D N/2) - 1 cycles,
when the first DTU arrives slowly and the others at the pair rate, so the
contract keeps the limit when

.. math::

   7\,\mathrm{DTU\_PERIOD} + \lceil D N / 2 \rceil - 1 > \mathrm{DINT\_DELAY} + 2N + 40 .

Small DTUs at a high rate come closest. A D = 1, N = 255 line at 400 Mb/s
(DTU_PERIOD 540) allows a DINT_DELAY up to 3,356 cycles, and a 32-byte DTU
(D = 1, N = 32) at 400 Mb/s, every 67.8 cycles, one up to about 385. The
block does not check this at enable, and a ninth DTU is handled as described
under Tags. At the reset values the condition holds with 62,547 against
34,864 cycles.

Smallest safe DINT_DELAY
------------------------

DINT_DELAY must cover the longest time from a DTU's last byte to its last
codeword report, less 2N + 40, plus the cut-off before the acknowledgment.
The cycle model bounds that time for line x in two parts. While line x waits
for its codewords to be read and syndromed, the busier lane decodes its own
ceil(D_x/2) codewords, one block of every other line that went ahead, and the
younger blocks of other lines that overtake because they became urgent. A
lane takes one byte per cycle, except that a payload write moving to another
page waits for the pool's three-stage page lookup, one cycle more when the
other lane's lookup goes first, and the lane's next word waits for it. Such
a write costs the lane up to 4 cycles, and a codeword's payload touches at
most two pages, so a codeword takes up to N + 8 cycles. That wait is the
fixed point of

.. math::

   \tau_s = 17 + \lceil D_x/2 \rceil (N_x + 8)
          + \sum_{l \ne x} \lceil (1+k_l) D_l / 2 \rceil (N_l + 8) ,
   \qquad
   k_l = \left\lfloor \frac{\tau_s + 256}{P_l} \right\rfloor + 1 ,

with P_l the DTU_PERIOD of line l. The 17 cycles run from the last byte on the
pins to the first byte in a lane. A younger block overtakes at most once per
DTU_PERIOD, and for any legal traffic the first time can be at once, which the
+1 in k_l covers. With steady traffic, where every DTU spreads over its whole
period, the +1 is dropped. The solver then adds Berlekamp-Massey, a Chien and
Forney queue that may hold the last codeword of every line, and the
corrections of the last two codewords. These two, one per lane, are corrected
while both lanes already write the next DTU's payload, which goes first on the
banks. A correction goes only in a cycle in which its own lane holds no
payload write and no other request holds its bank, which can leave one
correction every 8 cycles. Each correction of the other lane's codeword can
take one of these chances, at 4 cycles each (t_max is the largest t of the
enabled lines). After the last correction read, the write-back takes 3 cycles,
the lane's payload register can hold the report for 3 more, and the report
takes 1. A correction whose page its lane has not looked up last waits about
4 cycles for the lookup, and the last two codewords span at most two pages
each:

.. math::

   \tau = \tau_s + (R_x + t_x + 5) + \sum_l (N_l + 3) + 8 t_x + 4 t_{max} + 7 + 4 \cdot 4,
   \qquad
   \mathrm{DINT\_DELAY}_{min} = \tau + 3 - 2 N_x - 40 .

``python3 -m model.report --report`` evaluates this and runs the worst cases
through the cycle model.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Configuration (D = 16, N = 255, R = 16)
     - Last byte to last report
     - DINT_DELAY
     - Acknowledgment after last byte
   * - Four lines at 400 Mb/s (DTU_PERIOD 8,644), any legal traffic
     - 34,861
     - 34,314
     - 34,864
   * - Four lines at 400 Mb/s, steady traffic
     - 15,925
     - 15,378
     - 15,928
   * - Four lines at D = 1 at 400 Mb/s (DTU_PERIOD 541), steady traffic
     - 3,038
     - 2,491
     - 3,041
   * - One line alone at 1.6 Gb/s (DTU_PERIOD 2,163)
     - 2,527
     - 1,980
     - 2,530

The reset value of DINT_DELAY is 34,314, which is safe for any legal traffic
at the standard four-line configuration. At N = 255 the latency is
DINT_DELAY + 550 cycles, so the acknowledgment then comes 34,864 cycles
(329.0 us) after the last byte. Four D = 1 lines at 400 Mb/s fit the eight
tags only with their steady value, since the value for any legal traffic
(4,069) would put the acknowledgment beyond eight DTU periods. The bound is
given only where every enabled line has N >= 8t (N >= 64 at R = 16), because
with fewer bytes per error a lane's corrections, one every 8 cycles at worst,
fall behind its syndromes without limit.

The stall and correction terms are taken from the RTL, since the cycle model
leaves out the page lookups. In RTL runs of one line at N = 255, the least
DINT_DELAY without a late DTU is 1,892 for R = 16, D = 16 and DTU_PERIOD 2,163
with t errors in each of the last two codewords and the next DTU at the pair
rate.
With steady traffic and errors in every codeword it is 1,301 (R = 2, D = 12,
DTU_PERIOD 1,672, one error), 1,334 (R = 8, D = 12, four errors) and 1,819
(R = 2, D = 16, DTU_PERIOD 2,163, one error). The bound gives 1,980, 1,349,
1,394 and 1,875 for these. The model's 2,128 one-line runs (D from 1 to 16,
N from 32 to 255, R from 2 to 16) all stay within the bound, but they do not
exercise these terms.

At the standard configuration the steady wait of the first pass (8,433
cycles) comes within 256 cycles of DTU_PERIOD, so the next block of every
other line counts as overtaking once, which gives the steady value of 15,378.
It holds only where every DTU spreads over its period, so software may set it
only where it knows the traffic is steady. A
dominant neighbour raises the bound beyond the reset value (a 0.1 Gb/s line
beside one at 1.5 Gb/s needs 52,734), so software derives DINT_DELAY from the
model for every other mix.

The cycle model also gives the margins below, with the read-out and lane
rules as built (rule set ``BUILT`` of the model).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Read lead over the writer, one line back to back
     - 2 cycles at D = 3, 8 at D = 15 and 16
   * - Read lead, one line at 1.6 Gb/s
     - 25 cycles at D = 3, 122 at D = 15, 131 at D = 16
   * - Read lead, four lines ending DTUs together
     - 286 cycles (96 units)
   * - Read lead, one line slow then fast at D = 16
     - 7 cycles
   * - Peak ring use per (lane, line)
     - |peak_ring_words|
   * - Peak reorder pool use
     - |peak_pool|
   * - Codeword RAM port use
     - |lane_port_use|
   * - Reorder bank use, four lines together
     - |bank_use|
   * - Deinterleave RAM use, one line back to back
     - |dint_port_use|
   * - Lane balance at 400 Mb/s
     - |lane_balance|

The workload run (``+test=workload``) and ``+test=fullrate`` must show no late
DTU at the value they program.


Protocol models
===============

Retransmission tracking is a main job of the block, so we model-checked the
tracker's protocol before trusting its RTL. Three Murphi models, checked with
rumur, are in ``model/murphi``, and ``make model`` runs them (outside CI).

The message model follows one line: the far-end sender with its window of
unacknowledged DTUs, the line, the tracker's records, slots, pool pages,
expected SID, waiting DTUs and release queue, and the return channel, on which
an acknowledgment can be lost. Every transmission gets one acknowledgment slot
in order, and an empty slot (lost, discarded or from a disabled line) counts
as a negative acknowledgment, after which the sender retransmits. A DTU can
end good, with a failed codeword, with a failed header, or be lost to a
framing error. Once decoded, a DTU with a slot holds one page, or is short
when none is free. The oldest undecided DTU may then be decided early, and a
DTU still undecided at its acknowledgment time is decided then. The record
keeps the outcome until the acknowledgment has been sent from it. The line
can also retrain, be disabled and enabled again, and give up a gap. A message
that a state does not expect is an error. For example the sender stops when
an acknowledgment names another DTU than the one it sent in that slot.

The pipeline model is the tracker of one line with the reorder pool and the
egress, cycle by cycle. Every unit reads the registered state and writes the
next one, as the RTL does: records by tag with their owed reports, stored
SID and stored outcome, the two decision cycles, the stored acknowledgments,
the slot table, the expected SID with the in-order queue, the release chain
and the give-up search, the offer to the egress, the page table, the lane's
held payload write and correction with their page lookups, the correction's
read-modify-write stages, the bank commands, the delayed page return of
dropped DTUs, and the egress with its page lookup, reads and page returns. A
lane takes each codeword's payload writes, then its correction, and reports
the codeword once they have all landed. Each DTU reaches its freeze time when the model chooses,
in the order the DTUs ended. The only stalls are the ones stated above: a
payload write that takes a page looks it up again in the next cycle, a
correction waits behind its lane's held payload write and for its bank, the
egress waits for its bank, a decision holds the comparators for two cycles,
and the expected SID has one writer per cycle. There are no bypasses, so a
slot or page freed in a cycle is taken again in the next one at the earliest.

The pool port model is the reorder pool of ``reorder_buffer.sv`` with the
egress of ``axis_egress.sv``, cycle by cycle, for two lines. It has all of the
pool's tables: the page table with its free pages, each client's last
translation per line, the three-stage lookup port (choose, look up, act) with
the bypass for the page that its third stage takes, the held payload writes
and corrections with their placed and dropping flags, the bank arbitration
with the correction's read-modify-write, the return register of each line
(``discard_pending`` and its slot) with the three stages after it, and the
egress read pipeline (``egress_stage``). A lane offers a codeword's payload
words one at a time through its payload register, then the codeword's
correction, and reports the codeword once nothing of the lane is in flight. A
payload write that misses takes the lowest free page or marks its DTU short,
and a correction that misses is dropped unless its lane holds a payload write,
in which case it looks again. A request whose record has closed is dropped in
the cycle after it is found unowned, and one that was placed before goes to
its bank. The tracker is reduced to what the pool sees of it. Each line has
one DTU in flight with its slot, ``slot_owned`` and short mark, and decides at
most once every four cycles. A DTU is kept once all of its codewords are
reported, or dropped at any time, also with writes in flight. Lines ahead of
the modelled ones in the return queue only drop DTUs, at the same pace.

The egress takes a kept DTU and looks up its first page. From then on it looks
up the next page while it reads the current one (``lookup_valid`` with
``lookup_index``, up to the DTU's last page) and keeps the answer in
``next_known`` and ``next_page`` once ``lookup_done`` comes. At a page end it
moves on at once to the page found ahead, or to the page whose lookup is done
in that same cycle, and otherwise waits in FETCH_LOOKUP for the lookup. Each
page is given back after its last read. Reads go at most every second cycle
and only while the three-word queue has room. An entry is taken when the pool
takes the read (``egress_taken``), filled when the data comes back two cycles
later, and freed when the word's second beat is loaded, or its only beat when
the payload ends in the lower half of the DTU's last word. The beat side is
modelled with ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tready`` but
without the data, and the tracker frees the slot on ``free_valid``, a cycle
after the packet's last beat is taken. The stalls and the bypass are those of
the RTL.

The message and pipeline models check these properties, those of the pool in
the pipeline model only.

* Ownership. A slot is held by exactly one record, the offer or release
  queue, the egress, or a waiting DTU. A page is taken by one DTU only, and
  every payload write, correction and egress read that reaches a bank finds
  its page still taken by its own DTU. At most WAIT DTUs of the line wait
  ahead of the expected SID, and no more DTUs are in flight than there are
  tags.
* Data. Every DTU carries its data identity (its place in the sender's
  sequence, with twice the SID range), and a delivered DTU must be the one
  sent with that SID, with its own payload and its correction, delivered
  once. A good DTU dropped as already delivered must really be behind the
  delivered ones.
* Order. DTUs leave in SID order, and a gap is skipped only by a give-up or a
  disable. Each DTU is acknowledged exactly once, at its fixed time, with its
  own SID and with the outcome it was decided with.
* Progress. The line must drain to idle within a bound when the far end stops
  sending new DTUs but sends a missing one again, nothing more is lost, every
  request goes as soon as it can and each DTU freezes once it owes no report.
  Passing shows that such a path always exists.

The pipeline model also lists the collisions it must reach, for example an
early decision while a stored acknowledgment is on its way, a correction in
flight while its dropped DTU's pages wait for their return, a slot taken again
in that window, and a DTU short of a page. A run that misses one fails.

The pool port model checks the pool on its own.

* Ownership. No two taken pages have the same line, slot and page index.
  Every taken page belongs to a DTU that still holds its slot or to a dropped
  DTU whose return is on its way, so no page is lost and the free and the
  taken pages always add up to the pool. A valid translation names a taken
  page with the translation's own key.
* Data. Every payload write, correction read, write-back and egress read
  that reaches a bank finds its page taken by its own DTU, and the egress
  reads each word as its DTU wrote and corrected it.
* Egress. The egress looks up only the page it is about to read or, while it
  reads a page, the page after it, and never one past its DTU's last page. A
  page found ahead is the next page of the DTU being sent, and like the page
  being read it is still taken by that DTU, which holds its slot until the
  last beat. No queue entry is taken while its word is still being sent,
  read data never comes back without a reserved entry, and the egress frees
  only the slot of a DTU that it sends.
* Return queue. A line's second drop never arrives while its first waits in
  ``discard_pending``.
* Progress. When no DTU ends any more, the pool drains from every state with
  nothing in flight (from every state in ``pool_port_lanes``): every page
  back and every slot free.

Its runs must reach a translation filled in a cycle in which a page goes back,
a fill that replaces a translation whose page goes back, an old DTU's
translation while a new DTU holds the slot, a lookup given the page taken in
the same cycle (two lanes), a drop waiting behind another line's, a drop that
arrives as its line's last one leaves the queue (four lines), a correction
written back while its DTU's pages wait to go back, a placed write of a closed
record, and a DTU short of a page. The egress must reach a page end at which
it moves to a page found ahead, one at which the lookup is done in the same
cycle, and one that comes before the page ahead is found. The first two are
asked only of runs with pages of two words, because a page of one word ends
two cycles after the egress gets it and the lookup ahead is done four cycles
after at the earliest. With ``m_axis_tready`` free the runs must also fill the
queue, and read a DTU while the beats of the one before are still going out.

Results
-------

All runs are at the committed sizes, on two threads. The figures come from one
run of ``make model`` over the committed models, and the times are those of
the checking itself. The target took 76 minutes on a machine shared with other
jobs, most of it spent generating and compiling the 39 verifiers. The seeded
runs stop at their first error, and with two threads which error comes first,
and after how many states, varies between runs.

.. list-table::
   :header-rows: 1
   :widths: 24 44 12 8 12

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``messages``
     - one line, sender window 2, 3 slots, 2 tags, 2 pages, WAIT 1, SIDs
       modulo 8
     - 392,268
     - 38 s
     - pass
   * - ``messages_window3``
     - window 3 and 2 slots, without retrain, disable and enable
     - 1,419,902
     - 184 s
     - pass
   * - ``pipeline``
     - one line, one lane, 2 tags, 2 slots, 1 page, WAIT 0, one payload word
       and one correction per DTU, progress from every state
     - 134,672
     - 40 s
     - pass
   * - ``pipeline_timing``
     - as ``pipeline`` with the lane's start and the egress reads free,
       progress from every quiet state
     - 622,491
     - 61 s
     - pass
   * - ``pipeline_wait``
     - 2 pages, WAIT 1, give-up, no corrections
     - 607,185
     - 55 s
     - pass
   * - ``pipeline_pages``
     - three payload words on pages of two words, 2 pages
     - 295,175
     - 18 s
     - pass
   * - ``pipeline_egress``
     - 3 slots, 3 pages, egress reads free, no corrections
     - 1,939,849
     - 198 s
     - pass
   * - ``pipeline_tags3``
     - 3 tags, no corrections
     - 1,356,341
     - 91 s
     - pass
   * - ``pool_port``
     - two lines, one lane, 2 slots per line, 2 pages, two payload words per
       DTU on pages of one word, a correction per codeword, first payload word
       8 cycles after the end
     - 2,197,223
     - 108 s
     - pass
   * - ``pool_port_queue``
     - one line behind three lines that only drop DTUs
     - 3,164,594
     - 110 s
     - pass
   * - ``pool_port_lanes``
     - two lanes, two codewords per DTU of one word each on one page, 1 slot
       per line, progress from every state
     - 700,399
     - 173 s
     - pass
   * - ``pool_port_free``
     - one line behind one dropping line, lanes and egress free to hold
       back, ``m_axis_tready`` free, a last word of one beat
     - 535,034
     - 35 s
     - pass
   * - ``pool_port_ahead``
     - two lines, 1 slot per line, 3 pages, three payload words per DTU on
       pages of two words
     - 874,640
     - 43 s
     - pass
   * - ``pool_port_ahead_free``
     - as ``pool_port_ahead`` for one line with 2 slots behind one dropping
       line, lanes and egress free to hold back, ``m_axis_tready`` free
     - 1,169,686
     - 78 s
     - pass

Each seeded bug, and each setting outside the rules, must be caught.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - Run
     - Change
     - States
     - Caught by
   * - ``messages_seeded``
     - no duplicate check against waiting DTUs (window 3, WAIT 2, 3 pages)
     - 6,415
     - progress (the stored copy never leaves)
   * - ``messages_header``
     - failed header acknowledged under the expected SID
     - 42
     - acknowledgment names another DTU
   * - ``messages_stored``
     - an early decision is made again at the acknowledgment
     - 1
     - progress (a delivered DTU is acknowledged bad for good)
   * - ``messages_overbooked``
     - WAIT 2 with 2 pages, above the pool rule
     - 70
     - progress (the missing DTU never finds a page)
   * - ``pipeline_report``
     - lane reports a codeword before its writes have landed
     - 15,014
     - correction reads a page given back
   * - ``pipeline_freeze``
     - early decision starts in the cycle its record freezes
     - 5,350
     - acknowledgment missing at its fixed time
   * - ``pipeline_tag``
     - tag freed while its stored acknowledgment is still to be sent
     - 8,089
     - more DTUs in flight than tags
   * - ``pipeline_room``
     - ahead DTU waits when WAIT already wait
     - 13,252
     - waiting room exceeded
   * - ``pipeline_giveup``
     - give-up hold cleared one cycle after a change, as first built
     - 115,695
     - progress
   * - ``pipeline_short``
     - write that finds no page dropped without marking its DTU short
     - 13,309
     - egress finds no page of a released DTU
   * - ``pipeline_page_end``
     - egress gives a page back after every word it reads
     - 42,512
     - egress reads a page given back
   * - ``pipeline_release``
     - pages of a dropped DTU returned at once, not 4 cycles later
     - 638
     - correction lands in a page given back
   * - ``pipeline_readout``
     - first payload write 3 cycles after the DTU's end
     - 1,616
     - payload write lands in a page given back
   * - ``pool_port_bypass``
     - no bypass of the page that the third stage takes (two lanes)
     - 451
     - two pages for one key
   * - ``pool_port_invalidate``
     - a page given back by a drop leaves its translations in place
     - 5,263
     - translation names a page given back or taken again
   * - ``pool_port_register``
     - one return register for all lines, so a drop overwrites another line's
     - 6,968
     - page lost
   * - ``pool_port_slot``
     - a translation is matched by page index without its slot (DTUs of
       one page)
     - 170,303
     - payload write lands in another DTU's page
   * - ``pool_port_return``
     - pages of a dropped DTU go back at the first stage after the queue, not
       the third
     - 13,113
     - correction lands in a page given back
   * - ``pool_port_readout``
     - first payload word 4 cycles after the DTU's end
     - 340,398
     - payload write lands in a page given back
   * - ``pool_port_queue_readout``
     - first payload word 5 cycles after the end, behind three dropping lines
     - 531,287
     - translation names a page given back or taken again
   * - ``pool_port_gap``
     - decisions of a line 3 cycles apart, behind three dropping lines
     - 406,459
     - second drop of a line while its first waits for its return
   * - ``pool_port_correction``
     - a correction leaves the lane while its last payload word still waits in
       the lane's register
     - 135,152
     - delivered word misses its correction
   * - ``pool_port_next``
     - ``next_known`` stays set when the egress moves to the page found
       ahead (one line, three payload words on pages of two)
     - 10,358
     - egress page ahead is not the next page of its DTU
   * - ``pool_port_index``
     - ``lookup_index`` is not advanced when a DTU's first lookup is done,
       so the lookup ahead asks for the page being read
     - 105,944
     - egress looks up a page other than the next of its DTU
   * - ``pool_port_room``
     - the egress queue's room is counted from ``fill_pointer``, not
       ``drain_pointer`` (free timing)
     - 330,548
     - egress queue entry taken while its word is sent

The pool port model's progress check was seen to fail in a hand run on a copy
in which a translation filled by an allocation is not marked as found, so the
payload write that took the page never goes (5 states). The egress checks that
no seeded bug reaches were also seen to fail, each in a hand run on a copy. In
the copies the egress stays on the old page at a page end (egress reads a page
that is not its DTU's, 10,023 states), the read data is counted in the cycle
the read is taken (egress read data for no reserved entry, 152,531 states), or
``free_valid`` is raised without ``m_axis_tready`` under free timing (egress
frees a slot it does not send, 201,608 states).

Findings
--------

The models first followed the rules as the plan wrote them. Each
counterexample below changed a rule.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Finding
     - Counterexample
     - Rule now
   * - Disable release left E at the gap (message model)
     - SID 0 is lost, SID 1 waits. The line is disabled, and once nothing is
       pending SID 1 is released, with E still 0. The line is enabled again
       while SID 1 is still being sent. SID 0 comes back, has d = 0 and is
       released after SID 1.
     - The release at disable moves E past every released DTU, as a give-up,
       and LOST counts the skipped SIDs.
   * - A DTU beyond the tags in flight reused a pending tag (pipeline)
     - A and B of one line are pending, on tags 0 and 1. C ends and is
       discarded, but its block is still read out under tag 0, and C's
       payload overwrites A's slot. A is delivered with C's data.
     - C's block is kept from the read-out and the tag count does not move,
       so A keeps its tag. The RTL does the same through the tracker's
       taken-tag flags.
   * - A late DTU freed its tag too early (pipeline)
     - A is acknowledged late while its codewords are still in the lanes, and
       its record is freed. A later DTU takes the same tag and counts A's
       codeword reports as its own, so it is judged complete before its own
       payload is written.
     - The tag owes the late DTU's reports until they have come, and a DTU
       that ends on such a tag is acknowledged bad (LATE). The first form of
       this rule also missed a report that came in the acknowledgment's own
       cycle, which left the tag taken for good. The progress check found
       that.
   * - A duplicate met the release step (pipeline)
     - SID 1 waits for SID 0, and a second copy of SID 1 is decoded. The gap
       closes (or is given up), and in the cycle in which the release step
       sends SID 1 the copy's acknowledgment sees E = 1 and d = 0. Both are
       released.
     - The waiting DTUs are searched before the distance is used, d = 0
       included.
   * - Give-up met the release step (pipeline)
     - SID 1 waits and the give-up moves E to 1. In the next cycle the
       release step sends SID 1 while the give-up, still due, writes E = 1
       again. E stays at 1, and a later copy of SID 1 is delivered twice.
     - One writer of E per line and cycle: disposition, then release step,
       then give-up.
   * - Give-up search started on a stale lookup (pipeline)
     - SID 1 waits ahead of the gap, and a DTU of SID 0 reaches its freeze
       time as the give-up timer hits. The search finds SID 1 and E jumps to 1,
       while the frozen DTU's decision holds the comparators for the next two
       cycles. The hold on a new search lasted one cycle, so in the first free
       cycle the timer (GIVEUP of 2) starts the search again. The release
       step's lookup from before the jump still says that nothing waits for
       E, and the search, which starts one past E, finds nothing. SID 1 waits
       until another DTU parks or the search has gone round all 4,096 SIDs.
     - A change of E holds the next give-up search back until a free cycle
       has looked the new E up, which is the cycle that also renews the
       release step's lookup.

The counterexamples are also covered by these bench steps, in which every delivered packet is compared with the
reference model and every acknowledgment is checked for its time, SID and good
bit.

* ``+test=tracker``: corrupted DTUs with good DTUs waiting behind them,
  copies of a waiting and of a delivered DTU, two failed headers
  in a row, a give-up after 2,500 cycles followed by the late retransmission,
  a disable with DTUs waiting, and the egress held off.
* ``+test=control``: a disable one pair after a DTU ends with a refused
  reprogram and an enable at once, a reprogram once idle that starts from
  START_SID, a modem that stops in mid-DTU, a ninth DTU pending, and a late
  DTU.

``+test=retrain`` covers a retrain to an arbitrary START_SID with a DTU
waiting and the egress held, and GIVEUP stepped from 6 cycles before to 5
after a copy's acknowledgment. ``+test=control`` checks the ninth DTU's
outcome (the first eight delivered, the ninth discarded).

The pool port model found no fault in the RTL at the design's timing, and the
egress with its lookup ahead and three-word queue met every property in every
run, free timing included. Its counterexamples come from settings outside that
timing, and each one shows a margin that the pool relies on. The hand runs
named below were made once on the committed model with the constant shown, or
on a copy where a rule was taken out or a counter added.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Finding
     - Counterexample
     - Margin in the RTL
   * - A correction that misses between two held payload writes is lost
       (``pool_port_correction``)
     - The retry tests ``pw_held`` only. In the cycle after a grant that is
       low, while the lane's next word still waits in its payload register,
       so a correction whose page that word takes is dropped (trace below).
     - A codeword's corrections leave the correction queue only after its
       Chien search has passed all N positions (N is at least 32), which
       starts after the codeword's last byte. A payload word waits in the
       lane's register only while the one before it is held, at most 6
       cycles in the model (hand runs with a counter). With corrections
       after their last word is held the design setting passes, and it
       passes without the retry too (hand run, 2,197,223 states). No bench
       step can make the solver that fast.
   * - A new DTU in a dropped DTU's slot uses the old page
       (``pool_port_readout``, ``pool_port_queue_readout``)
     - With the first payload word 4 cycles after the end, the lane's
       translation from the old DTU is still valid, and the write lands in
       the page that the return frees. Behind three dropping lines, at 5
       cycles, the second stage finds the old page in the cycle in which it
       goes back, and the third stage fills the translation with the freed
       page.
     - The model passes from 5 cycles (hand run, 1,816,601 states) and from
       6 behind three dropping lines (hand run, 3,506,733 states). The
       read-out gives 16.
   * - A line's second drop can arrive in the cycle its first leaves the
       queue (reached in ``pool_port_queue``)
     - The line behind three others waits 3 cycles for its turn, and its
       next drop, 4 cycles after the first, comes in the cycle the first
       leaves. With decisions 3 cycles apart it overwrites the slot that
       still waits (``pool_port_gap``).
     - None. The queue holds because a line decides at most once every 4
       cycles and there are 4 lines.
   * - Pages of a dropped DTU could go back one stage earlier
       (``pool_port_return``)
     - Returned at the first stage after the queue, the pages are free when
       a correction granted in the cycle after its record closed writes its
       byte back.
     - One cycle. Returning at the second stage passes (hand run with
       RETURN_STAGE 1, 1,649,325 states).
   * - With one lane the bypass is never used
     - A correction looks its page up only after its payload word has taken
       it, so only the two lanes' writes to one page meet in the port, and
       without the bypass they take two pages for one key
       (``pool_port_bypass``).
     - The one-lane design setting passes without the bypass (hand run with
       SEEDED_BUG 1, 2,197,223 states).

The trace of ``pool_port_correction``, from the run above. Line 0's DTU has
two payload words on pages of one word, and its correction is in word 1. A
DTU of line 1 also ends, in cycle 9, but it does not move any of line 0's
events. The signals are those of ``reorder_buffer.sv`` during the cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 1
     - The DTU ends and takes slot 0.
   * - 10
     - Word 0 is held and chosen for a lookup. Word 1 is loaded into the
       lane's payload register.
   * - 12
     - Word 0 misses in the third stage and takes page 0. The correction is
       offered (``cr_valid``), as word 1 is already in the lane's register.
   * - 13
     - The correction is held and chosen for a lookup.
   * - 14
     - Word 0 is granted.
   * - 15
     - The correction misses in the third stage while ``pw_held`` is low,
       so ``cr_dropping`` is set. Word 1 moves into the held register at the
       end of the cycle.
   * - 16
     - The correction is dropped.
   * - 18
     - Word 1 misses in the third stage and takes page 1.
   * - 21
     - The codeword is reported.
   * - 22
     - The DTU is kept.
   * - 35
     - The egress reads word 1, which has no correction.

What the models leave out
-------------------------

The pool port model leaves out the tracker's SIDs, acknowledgments, waiting
room and release order. A line has one DTU in flight, as if it had one tag,
so two DTUs of one line never write at the same time. The pool has two or
three pages of one or two words, every payload write is one whole word in
one bank, so writes split over two pages or two banks are not modelled, and
each codeword has one correction, on its last payload word. A DTU has at
most two pages, so the egress moves to a page found ahead at most once per
DTU. At most two lines have DTUs and pages, and a lane holds at most one
codeword of each line. The beats carry no data, and a DTU's last word has
two beats except in ``pool_port_free``, where it has one. To stay within the
budget, two lanes are run only with one slot per line, the three dropping
lines only ahead of one modelled line, and the lookup ahead on two lines only
with one slot per line. Free timing of the lanes and the egress is run only
for one modelled line behind one dropping line, because with
``m_axis_tready`` free a second dropping line took the run past 8 million
states and out of time. In the other runs a lane sends each payload word and
correction as soon as it can, the egress takes each DTU as soon as it can,
and ``m_axis_tready`` stays high.

The message and pipeline models run one line. Lines now share the pool, and
these models stand for the pages of the other lines by a pool of one to three
pages.

The message model has two tags, a window of at most three DTUs, and SIDs
modulo 8 with the same split into ahead and behind halves as 4,096. A DTU
takes one page, and a dropped DTU's page is free at once. Timing is not
modelled, so acknowledgments are only in order, the contract and the give-up
timer are free choices, and counters are not checked. The run with a window
of three leaves out retrain, disable and enable, because with them it grew
past the five-minute budget.

The pipeline model runs one lane and one codeword per DTU, so it does not
cover two lanes reporting codewords of one DTU in one cycle, two lanes taking
pages in one cycle, nor the order between lines in the egress. Each codeword
has one correction, on its first payload word. It leaves out the read-out and
the rings' flow control, bad codewords, failed headers, overruns, lost blocks,
and disable and enable, which the message model covers. Every held request
looks the page table up in each cycle, as Reorder pool and capacity states
it. The RTL keeps each client's last translation per line and shares one
three-stage lookup port between the clients, and it returns the drops of
several lines one line at a time. The model leaves these to the pool port
model. The egress is its page lookup, its reads and its page returns, and
the beats with ``m_axis_tready`` are folded into the wait for a read. The
banks are arbitrated only among the requests that the model has, and the
other lanes' and lines' traffic appears as a free wait for a correction read
or an egress read. The give-up timer is a free choice, and its search is a
start and a jump to the nearest waiting SID ahead, not one SID per cycle.
Waiting room is checked with two slots. An in-order DTU queued behind a taken
offer needs three slots and is reached only in ``pipeline_egress``, and then
only one at a time, so the room is checked with at most one DTU queued. Three
tags are run only with two slots, one page and no corrections. An earlier
form with two lanes and two codewords per DTU grew past the budget, so the
model keeps one lane.
The bench covers what is left out (``+test=fourlines``, ``+test=tracker``,
``+test=workload``, ``+test=random``).

Decisions
---------

Writing the models needed these decisions, which the rules above now state.

The far end's window is at most half the SID space. START_SID is the far
end's first SID after a retrain, and software copies EXP_SID into it to
resume without one. Progress is shown with one fair schedule, so it proves
that a path to idle exists. In ``pipeline`` it is checked from every state,
and in the wider runs, to keep them within the budget, from every state with
nothing on its way through a pipeline. A state that cannot drain leads to
such a state under the same schedule, unless a request or decision stays in
flight for good, which only ``pipeline`` would see.

DTUs reach their freeze time in the order they ended, at least two cycles
apart (in the RTL at least 16, since a DTU takes at least 16 pairs), and at
any time after their end, so that late DTUs are covered. The deinterleaver's
view of the taken tags is taken as current, although the RTL's is one cycle
old, which only lets the model take more DTUs. An early decision starts only
when the pipeline is empty and the oldest open record does not freeze in this
cycle or the next. Freezes come in end order, so the record that would
freeze next is always the early candidate itself, and its stored
acknowledgment would work without the next-cycle test (the committed setting
passes without it, 138,650 states). Decisions are therefore at least four
cycles apart.

The pages of a dropped DTU are found by line and slot, and its slot is free
at once, so the return 4 cycles after the drop relies on the read-out. A DTU
that takes the slot must not write its first payload word within 4 cycles of
its end, or the return frees its pages under it (``pipeline_readout``). Drops
of other lines queued ahead add up to 3 cycles, so the worst case needs 7.
The model allows the first write from 4 cycles after the end, and the
read-out takes at least 15 (17 cycles from the last byte to the lane, the end
2 cycles after the last byte).

The model tells the DTUs that used one tag apart by a generation that the RTL
does not have, so that a write or read of an older DTU on the same tag is
seen. Free slots and free pages are alike, so the model keeps both tables
sorted and counts each arrangement once.

In the pool port model the first payload word is in the lane's register 8
cycles after the DTU's end. The RTL's comes at 16 at the earliest, and a
later word is the same as a later end, which the model leaves free. With the
translations and the return queue the model passes from 5 cycles, and from 6
behind three dropping lines, so the RTL has 10 cycles to spare. A correction
leaves its lane only once the last payload word of its codeword is held in
the pool, which the solver's latency gives (see Findings). A line decides at
most once every four cycles, as the decision pipeline allows, and the
dropping lines ahead in the queue keep the same pace. A DTU is told apart
from the earlier DTUs of its line by an age that the RTL does not have, and
the page table is kept sorted like the pipeline model's. The egress's word
queue is kept in order from its head, so that where the RTL's pointers stand
does not count as a state. The runs of the lookup ahead use DTUs of three
words on pages of two, the smallest DTU at which the page ahead can be found
before, at and after the page end.


Clocks, resets, modes and test
==============================

Clocks
------

``clk`` (105.984 MHz, 9.435 ns) runs everything but the APB slave, which runs
on ``pclk`` (50 MHz, asynchronous to ``clk``). The crossings are the APB
request and acknowledge of the four-phase handshake, their held payloads, the
reset synchronizers in both directions, and the two resets. Clock gates sit on
each lane (open while any line is enabled or the lane is busy), each
``dint_line`` (open while its line is enabled or busy, or the read-out holds
its block) and the tracker with the egress (open while any line is enabled or
busy). Their enables come from registers, and ``test_mode`` opens them all.

Register access
---------------

An APB access starts on the first ``pclk`` cycle with ``psel``, because
``penable`` is not read. The bridge refuses it when the core is in reset (as
seen through a synchronizer), when its settle counter has not run out, or when
the previous access's acknowledge still reads high. A refused access ends
with ``pslverr`` high and ``prdata`` 0 in the first cycle of its access phase,
or at the 4th ``pclk`` edge after ``presetn`` rises if that is later, because
the bridge leaves ``presetn`` through a two-flop synchronizer. Otherwise the
bridge loads the payload registers (address, data, strobes, direction) and
raises ``req``.

The core brings ``req`` through two flops. When it sees ``req`` while idle and
the APB side is not in reset, it copies the payload into its own command
registers, carries the access out, loads the response and raises ``ack``.
Seeing ``ack``, the bridge drops ``req`` and takes the read data, and it raises
``pready`` only once ``ack`` reads low again, so back-to-back accesses never
meet a busy handshake. An access takes 9 to 11 ``pclk`` cycles from its setup
cycle to the cycle with ``pready`` high, both counted. A write to CODE takes
up to 13, because the core then derives P and the page count and checks the
code, one step per cycle, before it acknowledges.

The settle counter reloads to 7 at the bridge's reset and while the core is in
reset. An access whose setup cycle ends at one of the first 10 ``pclk`` edges
after ``presetn`` or ``rst_n`` rises is therefore refused. From the 12th edge
on it is carried out, and at the 11th either can happen. After its own reset
the core waits until it has seen ``req`` low once, so a request held across the
reset is never carried out again.

Reset of one domain
-------------------

Both resets are active low, asserted asynchronously and released
synchronously inside the block. Each is also synchronized into the other
domain. ``rst_n`` must stay low for at least 4 ``pclk`` cycles (80 ns).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core domain (``clk``)
     - APB domain (``pclk``)
   * - ``rst_n`` alone
     - Every line is disabled, every register returns to its reset value, and
       every DTU in the block is discarded without acknowledgment. A packet in
       progress is cut off. ``ack_valid`` and ``m_axis_tvalid`` are low and
       the input is ignored until the reset is released.
     - The bridge keeps running. An access in flight ends with ``pslverr``
       once the bridge sees the core in reset, or normally if it had
       completed before. Accesses are refused for 10 to 11 ``pclk`` edges
       after the release (Register access).
   * - ``presetn`` alone
     - Traffic and registers are unaffected. The payload registers have no
       reset. A request the core accepted before it saw the APB reset is
       carried out exactly once with its own data, and any other is not
       carried out.
     - The bridge and ``req`` are cleared. Accesses are refused for 10 to 11
       ``pclk`` edges after the release (Register access).

With an ``rst_n`` pulse shorter than about two ``clk`` cycles that comes
within about two ``clk`` cycles of an access start, the core can be out of
reset and idle again before the request reaches it. It then carries the access
out once, while the bridge, which has seen the reset, ends the access with
``pslverr``. APB4 allows an errored write to have taken effect. Holding
``rst_n`` low for the 4-cycle minimum avoids the case.

Modes and test
--------------

The block has two modes. In ``func`` both clocks run at speed, and in
``shift`` both ``clk`` and ``pclk`` run at 40 ns (25 MHz) for scan shift. Both
domains have full scan with muxed-D flops in eight chains, seven on ``clk`` and
one on ``pclk``, and no chain ends on a synchronizer's first stage.
``test_mode`` opens every clock gate and makes each reset synchronizer pass
the raw reset, so that scan controls the resets. ``scan_en`` selects the scan
path.


Floorplan and clocking
======================

Outline and utilization
-----------------------

The outline is fixed at RTL freeze as a rectangle at 1.6:1, long east-west,
sized for 52% starting utilization, defined as (synthesized cell area + macro
area) / core area. The cell area is that of the flow's synthesized netlist
once ABC's buffers are removed, as the floorplan stage reads it. The eight
macros cover 4 x 264,167 + 2 x 49,488 + 2 x 263,946 = 1,683,538 um2. The RTL
was refrozen at cbc34e6, and its netlist holds |cell_area| of cells, so the
core needs (1.502 + 1.684) / 0.52 = 6.127 mm2. The die is 1.6:1 with core
margins of 10.08 um (x, 21 sites) and 11.34 um (y, 27 tracks of 0.42 um,
so the reserved Metal5 tracks count from the core origin), and the die
height H solves

.. math::

   (1.6\,H - 2 \cdot 10.08)(H - 2 \cdot 11.34) = A_{core}

which gives H = 1,974.48 um and a core of 3,139.01 x 1,951.80 um. The core is
then rounded to the nearest whole sites (0.48 um, 6,540 sites) and rows
(3.78 um, 516 rows). The settings ``fixed_core_width`` and
``fixed_core_height`` hold the result, and the floorplan check holds the
placed block to it. Release 1.0 kept the outline of the first freeze (core
3,004.80 x 1,867.32 um), on which this netlist starts at 0.5678.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Floorplan stage, netlist of cbc34e6
   * - Cell area
     - |cell_area| (86,310 cells)
   * - Die
     - |die_w| x |die_h| (1.6012:1, 6,233,922.8 um2)
   * - Core
     - |core_w| x |core_h|
   * - Starting utilization
     - 0.5203
   * - North channel
     - |north_channel|
   * - Logic band
     - |logic_band|

The specification's limits hold the die area between 6,220,000 and
6,256,000 um2 (51.85% to 52.15%), which leaves room for the rounding to
sites and rows.

The mends after the freeze add cells on the fixed outline. The netlist of
``98f982e`` holds 1,524,136 um2 of cells (87,521 cells) and starts at
0.5239, that of ``506759f`` (87,651 cells) at 0.5241, and the current one
(87,106 cells, 1,516,822 um2, flow run route-17) at 0.5227. The floorplan
check holds the current netlist's starting utilization to 51.5% to 52.5%, which is 52% to the nearest half point, and
the die area to the value fixed at the freeze.


Macro rows and the logic band
-----------------------------

The deinterleave RAMs and reorder banks stand in two rows along the north and
south core edges, with their pins facing the middle (R0 in the north row, MX in
the south). West to east each row holds two deinterleave RAMs, 40 um apart,
and one reorder bank at the east end. Lines 0 and 1 are in the north row and
lines 2 and 3 in the south. Every macro keeps a halo of 40 um. The row is
2 x 685.49 + 784.48 = 2,155.46 um of macros, which leaves a north channel of
|north_channel| between the second deinterleave RAM and the reorder bank. The
APB, clock, reset and scan pins and the clock trunk come down this channel,
and it must be at least 200 um wide.

Between the rows lies a logic band of |logic_band| (the core height less the
two 385.37 um rows, and 80 um less inside the halos), along which data flows
from west to east. The input and deinterleavers are at the west end, the lanes in the middle
with their codeword RAMs stacked at the band's centre (lane 0's above, MX, and
lane 1's below, R0), and the tracker and egress at the east end. The
``fin_*`` pins are spread on Metal3 along the west edge of the band, and
``m_axis_*`` and ``ack_*`` along its east edge.

Clock tree and manufacturability rules
--------------------------------------

The clock trunk enters from the north channel. Every clock net that drives
clock buffers or gates is routed on Metal4 and Metal5 only, and leaf nets are
free. The RAM clock pins are placed about 0.7 ns ahead of the register tree
at the slow corner (see RAM timing below) and checked at the fast corner.


Scan flops, 4:1 muxes and cells with five or more signal pins get one site of
padding on each side, with the list read from the kit's LEF. Every fourth
Metal5 track, at a pitch of 0.42 um counted from the core origin, stays empty
across the block for the chip's buses, and TopMetal2 is not used. That
reserves 1,174 Metal5 tracks across the die (run route-11's power grid stage). The macros' bottom edges sit on the 1.68 um
period of those tracks so that the RAM grid's straps fall between them.

The power grid has Metal1 follow-pin rails, TopMetal1 straps 4 um wide every
75.6 um that also carry the block's power pins, and Metal5 straps 1.0 um wide,
every 40.32 um per net, centred between reserved tracks. A via stack from a
rail to TopMetal1 would need a Metal5 landing (0.62 um) between reserved
tracks. With the tracks counted from the core origin and rails every 3.78 um,
only one rail in four has such a position, and all of those rails are of one
net, so tying each rail to a same-net neighbour with a legal stack does not
work. Instead a 0.8 um Metal2 stripe runs under each TopMetal1 strap, with a
Via1 on every rail of that strap's net. The stripe reaches TopMetal1 only
where a Metal5 strap of the net crosses it, so every stack lands on a strap.
The RAMs get their own grid with a 40 um halo, with Metal5 straps across each
RAM to reach its Metal4 supply pins. None of the 19,497 Metal5 grid shapes
comes closer than 0.24 um to a reserved track. Static IR drop must stay within
3% (36 mV) on each rail, fed at the TopMetal1 pins.


Sizes and margins
=================

Size
----

The flow maps with Yosys's own ABC script from the commit after 46f6ad5 on.
On the same RTL it gives 86,611 cells without buffers and ties, against
103,567 with the platform's area script, and a shallower worst path at no
wire (runs/synth-abc.rst). The release netlist of cbc34e6 has 86,308 logic
cells (91,773 with ABC's buffers) in sign-off's size check of run signoff-7,
within the 93,000 that the check allows (1.5 times the 62,000-cell
ceiling), so the check passes. The rest of this section gives the figures of
the area script, whose netlist the release no longer uses.

With the area script, the synthesized netlist of the RTL frozen at cbc34e6 had 103,502 cells
without the buffers that ABC inserts and placement removes, on 1,539,439 um2,
with 15,122 flops, all of them scan flops after replacement. The first frozen RTL
had 80,929, and the first synthesis, before pipelining, 70,431. The plan's
figure of about 31,000 cells was corrected to about 81,000, and the shared
pool, the early decision and the eight tags add about 22,500 more: the
tracker's per-line records doubled with the tags (dtu_line from 17,894 to
27,672 cells), the pool's page table, lookup port and translations grew
reorder_buffer from 4,081 to 13,220, and the two-entry syndrome queues and the
read-out's new ranking add about 5,000. Against the size check's 93,000
cells this netlist would have been 11% over. Nothing was padded or cut. One shared lookup port in place of one per client
took about 7,000 cells out of the first form of the change. A shared adder
for the tracker's rare report-count changes saved another 2,000 but made the
reports' path 43 cells deep, 1.25 ns short at placement, so it was undone.
Note that ABC's result moves by some thousand cells with small changes
elsewhere (``kes`` counted 14,112 to 17,934 cells in runs whose ``kes`` RTL
was the same). The table gives each module's share, from a hierarchical
mapping in the synthesis of the refrozen RTL, which counts 7% more cells
than the flat netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 14 24

   * - Module
     - Instances
     - Cells (all instances)
     - Flops
     - Share
   * - ``dtu_line``
     - 4
     - 27,672
     - 3,157
     - 25.0%
   * - ``kes``
     - 2
     - 14,112
     - 1,054
     - 12.8%
   * - ``reorder_buffer``
     - 1
     - 13,220
     - 1,500
     - 12.0%
   * - ``syndrome_unit``
     - 2
     - 11,198
     - 2,105
     - 10.1%
   * - ``fec_lane`` (own logic)
     - 2
     - 9,539
     - 1,892
     - 8.6%
   * - ``dint_line``
     - 4
     - 8,876
     - 1,460
     - 8.0%
   * - ``fec_regs``
     - 1
     - 7,244
     - 1,193
     - 6.6%
   * - ``dint_readout``
     - 1
     - 6,894
     - 717
     - 6.2%
   * - ``correction_queue``
     - 2
     - 5,482
     - 974
     - 5.0%
   * - ``chien_forney``
     - 2
     - 3,936
     - 524
     - 3.6%
   * - ``axis_egress``
     - 1
     - 1,260
     - 253
     - 1.1%

Throughput
----------

Each lane decodes one byte per cycle, so two lanes give
2 x 8 bit x 105.984 MHz = 1,695.7 Mb/s coded, the same as the input's pair
rate. Four lines at 400 Mb/s need 1,600 Mb/s, which leaves 6.0% for the
read-out and the lane switching. The workload run (``+test=workload``) counts
the coded bits of the DTUs whose acknowledgment matched over two DTU periods
and prints ``FIGURE coded_mbps``. The goal is at least 1,600.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Measured
     - Note
   * - ``coded_mbps``
     - 1,600.9
     - meets the goal
   * - ``delivered_mbps``
     - 1,600.9
     - no DTU refused (``signoff run --only bench`` at commit 99289fc)

RAM timing
----------

The period is 9.435 ns. Setup uncertainty takes 0.283 ns, and we derate the
macro's clock-to-out by 5% for OCV. What is left for the wire and the
capture flop's setup, with no logic after the RAM, is

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - RAM
     - Clock-to-out, slow
     - With 5% OCV
     - Left, clocks aligned
     - Left, RAM clock 0.7 ns early
   * - 2P 1024x32
     - 7.41 ns
     - 7.78 ns
     - 1.37 ns
     - 2.07 ns
   * - 1P 1024x64
     - 7.27 ns
     - 7.63 ns
     - 1.52 ns
     - 2.22 ns
   * - 1P 256x32
     - 5.13 ns
     - 5.39 ns
     - 3.77 ns
     - 4.47 ns

This is why every read port is registered at the macro. The clock lead costs
the paths into the RAM the same 0.7 ns, so address, data and enables come
from flops with little logic in front of the macro.

RAM hold and the clock lead
---------------------------

Address and data hold at the slow corner is 0.85 to 1.05 ns (``A_DIN``
0.908 ns), to which the hold uncertainty adds 0.05 ns, while a flop's
clock-to-Q is 0.32 to 0.44 ns. With the RAM clock a lead t ahead of the
launching flop, the hold slack at a RAM pin before wire delay is

.. math::

   t + t_{CQ} - (t_{hold} + 0.05\ \mathrm{ns}).

With the 0.5 ns lead first planned, ``A_DIN`` misses by up to 0.14 ns (hold
0.908 ns and clock-to-Q 0.32 ns), and the worst pins by up to 0.28 ns. With
0.7 ns, ``A_DIN`` has 0.06 ns in hand and the 1.05 ns pins miss by at most
0.08 ns, which delay cells repair. The clock tree sets the lead at the slow
corner, and hold is checked at slow and fast on every RAM input pin. The
measured worst hold slack at a RAM pin is |ram_hold_slack|.

Port budgets
------------

All budgets are in ``func``, measured against the mean register clock
arrival, with 0.283 ns setup uncertainty. Every input is driven by
``sg13g2_buf_4`` and every output sees 20 fF.

=======================================  ==========  ===========  =====================
Ports                                    Period      Outside      Left inside
=======================================  ==========  ===========  =====================
``fin_*`` in                             9.435 ns    3.8 ns       5.35 ns to a flop
``m_axis_*``, ``ack_*`` out              9.435 ns    4.7 ns       4.45 ns from a flop
``m_axis_tready`` in                     9.435 ns    4.7 ns       4.45 ns
APB in and out (``pclk``)                20 ns       9.0 ns       10.72 ns
Scan ports, every port in ``shift``      40 ns       25%          29.72 ns
=======================================  ==========  ===========  =====================

``fin_*`` goes straight into flops and every east output comes straight from a
flop, so the margins are mostly wire. ``m_axis_tready`` is the one input on the
east edge, and the egress uses it only to hold or advance the beat. At
placement it reaches its registers with 2.03 ns of slack.


RTL freeze
==========

The RTL was first frozen at commit 20f5487. It was changed after that, at
commit c6cc5ee, for the shared reorder pool, the early decision, the eight
tags and read-out and lane rules 2 to 5 (third review), because the workload
run delivered 661.5 of 1,600.9 Mb/s, at commit 00548ce, where the pool's
page lookup took three stages because its single stage missed setup by
0.9 ns at placement, at commit 46e3b94 for a stall of the give-up search
that the pipeline model found, at commit 76f4495 for two paths that missed
setup at placement by 1.25 and 0.88 ns, and at commit cbc34e6 because a
re-enable did not stop the release search of a disable (bench,
``+test=tracker``). It is frozen again at cbc34e6. The flow figures below
are of 76f4495, and cbc34e6 adds one term to the condition that stops the
search. From there
on an RTL change needs a reason from a report, a review finding or a failing
test, and its commit states that reason. The bench, the models, the
constraints and the flow can still change. The open items below stand at the
freeze.

The outline is fixed with it. The first freeze fixed a die of 3,024.96 x
1,890.00 um, and release 1.0 was built on it. Because the refrozen netlist
starts at 0.5678 there, the outline was derived again from the netlist of
cbc34e6 (Outline and utilization) and is fixed as the settings of the
floorplan at 3,159.36 x 1,973.16 um, a starting utilization of 0.5203.

Open items
==========

These gaps remain in the design as built. Where one misses a requirement, the
requirement stands unchanged.

Waiting room at the standard configuration
------------------------------------------

Four lines at 400 Mb/s with D = 13, 15 and 16 at N = 255 need 50 to 58 of
the pool's 64 pages at the worst phase (Reorder pool and capacity), which
leaves no room for a whole DTU, and at D = 14 they leave room for one. So at
the standard configuration WAIT must be 0 on every line, a good DTU ahead of
a gap is acknowledged bad (NOROOM) and the far end sends it again, while the
requirement has good DTUs behind a gap wait in the 16 KB buffer. The full
rate itself is met: the workload run delivers 1,600.9 Mb/s. A line whose
neighbours send smaller DTUs, or fewer lines, leave room by the capacity rule.

The limit is the lanes' margin of 6.0% over four lines at 400 Mb/s. With
four blocks ending together the first DTU cannot finish before 0.807 of a
DTU period, and the other lines must by then have decoded about what their
next blocks have brought, so a DTU of 15 or 16 pages does not fit beside
them in the two 1024x64 banks at D = 15, nor at D = 16 at the worst phase.
Only more pool or more lane throughput can change that.

Model and RTL at exactly 400 Mb/s
---------------------------------

With four lines held to exactly 400 Mb/s, starting together or 1/64 period
apart, the cycle model (``--policies``) and the RTL (``+test=workload``,
``+test=poolexact``) agree that no DTU is refused at D = 15 and 16. The
model leaves out the pool's page lookups, the lanes' last-resort fetch of a
held line and the egress's pacing under the lanes' traffic, so its pages are
not the RTL's cycle for cycle. For a line beyond the rate sum beside three
held blocks the model's case (``--rules`` case 6, at the DINT_DELAY the
model derives for it) has no DTU late or overrun, while the RTL at
DINT_DELAY 2,600 has two late (Held blocks beyond the rate sum); the two
were not run at one DINT_DELAY.

Egress rate
-----------

The egress reads the pool at one word every 2 cycles only while no lane
write or correction holds the bank. In the workload run, packets had 2,050
idle cycles (7,073 before the three-word queue and the early page lookup),
and between the packets of DTUs released back to back it spends 6 cycles.
Pages are then held longer than the capacity figures assume.

Held blocks beyond the rate sum
-------------------------------

Line 0 sending twelve D = 3 DTUs at the full pair rate, 409 cycles apart,
beside three held D = 16 blocks (rates summing to 1.74 Gb/s, beyond the rate
sum) at DINT_DELAY 2,600, the most that its eight tags allow, has its last
two DTUs late (``+test=heldblocks``, which fails and is kept out of the
sign-off runs). The lanes take the three older blocks first and line 0 only
when it is critical, so its slack stays near 128 cycles and its last
blocks are reported after their acknowledgment time. The lanes' order
follows block age, not each line's DINT_DELAY. With the critical threshold
at 64 cycles the same traffic overran 11 of the 12 DTUs.

Read-out and lane rules
-----------------------

The cycle model found the first rules of the read-out and the lanes
insufficient, and each rule was changed in the RTL with the model. The table
gives each failing case and the bench run that now holds it.
``python3 -m model.report --rules`` compares the rules as built with the
earlier forms.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Rule
     - First form
     - Failing case
     - As built
   * - 1
     - Syndrome fetch round robin over the lines
     - Overruns when one line bursts after the others end their DTUs. The
       later forms named one urgent line to the lanes. Named only while the
       read-out held its block, a D = 3 line beside three held blocks
       overran. Named also after that, two D = 1 lines with DTUs open held
       the name and a D = 16 line overran (``--rules`` cases 6 and 7)
     - The lanes fetch from the read-out's critical lines first (below
       128 cycles of slack), also once a line's block has been read out,
       and then in the read-out's line order, oldest work first
       (``+test=fourlines``, ``+test=steady``, ``+test=urgency``;
       ``+test=heldblocks`` holds the case of a D = 3 line beside three
       held blocks, beyond the rate sum, which does not overrun but has its
       last two DTUs late, Held blocks below)
   * - 2
     - Read-out ties go to the lower line
     - A D = 16 block waits behind two lines that send D = 2 DTUs back to
       back and is acknowledged late
     - Oldest block first (``+test=rules``)
   * - 3
     - Margin counted only while the next block is written
     - A D = 1 line that sends slowly, then at once at the full pair rate,
       overruns beside a D = 16 block
     - Slack in cycles, including the time to the next start
       (``+test=rules``)
   * - 4
     - Corrections before payload writes on a reorder bank
     - Late DTUs for one line at D = 16 at 1.6 Gb/s
     - Payload writes first (``+test=rules``, ``+test=lanes``)
   * - 5
     - Syndrome contexts held until the solver takes them
     - Overrun when a line bursts twice after four lines ended together
     - A two-entry queue of finished syndrome sets (``+test=rules``)
   * - 6
     - D <= 2 restarts at address 0
     - Read lead of 1 cycle, and overruns at D = 1 with a slow-then-fast
       sender
     - Unit 0 held one cycle (``+test=fullrate``)
   * - 8
     - Two-bit tags
     - D = 1, N = 255 at 400 Mb/s on four lines discards DTUs
     - Three-bit tags (``+test=fourlines`` at 400 Mb/s)
   * - 10
     - One DINT_DELAY reset value
     - A 0.1 Gb/s line beside one at 1.5 Gb/s needs 52,734, above the reset
       value
     - Still open: software sets DINT_DELAY from the model for such mixes

Rule 1 does not lower the pool's need at D = 15. With four lines ending
DTUs together there, the built lanes need as many pages as the form that
named a line only while the read-out held its block (``--pool``, last
column).

The one line that sends D = 16, N = 255 DTUs back to back (DTU_PERIOD 2,040,
1.70 Gb/s) lies outside the contract's rate sum. The old bound of 1,837 was
short for it and, once the correction port was modelled as built, also for
the same line at 1.6 Gb/s, which needs 1,849 in the cycle model. The RTL
needs 1,877 for that line (``+test=lanes``, rule 4 phase), 28 cycles more,
because the model leaves out the pool's page lookups. The bound gives 1,980
for both cases (Smallest safe DINT_DELAY).

Codes with fewer than 8 bytes per correctable error (N < 8t) have no safe
DINT_DELAY in the model, because t errors in every codeword, all in one bank,
let the corrections fall behind the syndromes. D = 16, N = 32, R = 16 at
1.6 Gb/s reaches 1,156 cycles of decoding after eight DTUs and keeps growing.
Software must not run such a code at a high rate.

Layout
------

The router reroutes the clock trunks with its pass over all nets, and joins
many of them to their Metal1 pins by jogs on Metal2 and Metal3. Routing the
trunks first and alone did not help, because that pass rips up the trunks
again (97.5% of trunk length on Metal4 and Metal5 in run route-2, 98.1% in
run signoff-2). So the flow ends with a trunk stage after the closure rounds.
Every routed net other than the trunks is held as special wiring, with its
own wire detached and its guides set aside, and the router routes the trunks
on Metal4 and Metal5 alone, reaching each pin by a via stack. The signal nets
named in the router's markers are then routed again on every layer with the
trunks held, and antennas are repaired the same way. The stage checks by
digest that no held net changed. On a copy of run route-2's final database it
took the trunks from 97.3% to 100%, with no marker left and one diode added
(run route-3). The rules check judges the router's minimum-area patches too,
so a Metal2 or Metal3 patch passes only over a pin of its net.

On the refrozen RTL one trunk, from line 1's clock gate to its root buffer
5 um away (``g_line[1].u_dint_line.clk``), kept two Metal4 spacing markers
through four passes: against a signal net beside its via stacks
(``net30623``) and against itself. Each pass routed the signal net again with
the trunk held and then the trunk with the signal net held, which put the
signal net back where it blocked the trunk. The stage's fallback now takes
the other order: the signal nets of the markers lose their wires, the trunk
is routed on Metal4 and Metal5, and the signal nets are then routed on every
layer around it. Both ended without a marker, and rule a read 100.000% on
run route-6's trunk stage (the rules check on a copy of it). Routing the
marker nets on every layer stays as the last resort; run route-6 used it and
read 99.997% (6.6 um on Metal2).

At the outline of ``cbc34e6`` two trunks kept markers that name no signal
net, so taking away the named nets took away none. One was a 0.04 um Metal4
notch of ``clknet_3_2_1_back_clock`` with itself at the input pin of
``clkbuf_4_4_0_back_clock``. The other was ``clknet_1_1_2_clk_regs``, which
must pass both codeword RAMs to reach lane 1's clock gate. West of lane 0's
RAM every Metal4 column was taken by held signal wires, so the trunk stepped
into the RAM's pin strip to reach a free Metal5 track and shorted the RAM's
``VSS`` pin. The fallback therefore also takes away every held signal net
with a wire within 20 um of a marker of the last trunk pass, or within 40 um
if markers are left. With both trunks' wires taken away on route-12's trunk
database, a reach of 3 um cleared the notch and 8 um only moved the short to
the RAM's ``VDD`` pin, while 20 um (233 signal nets) and 40 um (570) left no
marker. Run on route-12's third closure round as the stage runs it
(route-12-trunks2), the fallback took away 411 signal nets at 20 um, routed
both trunks on Metal4 and Metal5 and the 411 nets on every layer without a
marker, and rule a read 100.000% on the stage's database.

The router can also leave a signal net's wrong-way Metal5 jog across a
reserved track, which it reports as a short with the track's obstruction
and then keeps. Runs route-11 and route-13 ended their detailed routing with
two such jogs of ``net20469`` at the top edge of lane 0's codeword RAM, and
since the closure rounds, the trunk stage and the ECO route again only the
nets they change, sign-off's routing check found both shorts (run
signoff-9). A stage after the ECO therefore routes again, with every other
net held, every signal net that has a shape on a block obstruction. On run
route-13 it rerouted ``net20469`` without a marker and added one antenna
diode.

Every router call of the held routing writes the block pins' access points
again without removing the old ones, so their count doubles with each call
(10,132 after route-6's third closure round, 16,173,756 after the trunk
stage's passes). Global routing compares every pair of a pin's points, so the
antenna repair after the fallback spent 7,904 s starting its global routing
in a test. The fallback's first step removes the copies (4,044,544 of them on
run route-7's trunk stage, 464 points left), and global routing then starts
in 7 s. Pin access and every router call now remove the copies they wrote
(a second pin access writes all 464 points again, a router call the points
of its nets' pins, 28 to 34 here), so the count stays at 464 (run route-11). Every padded
cell keeps its site on each side, and no shape stands on a reserved track.

After the clock tree stage (estimated wires) the RAM clock lead reaches 0.69
to 0.82 ns at slow on the deinterleave RAMs and reorder bank 1, but only
0.41 ns on lane 0's codeword RAM and 0.23 ns on reorder bank 0, so delay
cells repair hold there, and hold is met at every RAM pin in run signoff-2.
With routed wires the leads are 0.40 to 1.00 ns, lane 0's RAM 0.49 ns and
reorder bank 0 0.40 ns (Clock tree figures).

The plan's 0.7 ns is not needed at every macro. What each macro needs follows
from its own paths on the final database of run route-6
(``scripts/ram_lead.tcl``, extracted wires, ``func``). A later RAM clock
gives hold into the RAM away and setup out of it, and an earlier one gives
setup into it and hold out of it, so the worst slack of each kind bounds the
lead at each corner. The leads below are measured against the mean register
clock arrival.

.. list-table:: RAM clock lead, measured and allowed (ns)
   :header-rows: 1

   * - Macro
     - Slow, measured
     - Slow, allowed
     - Fast, measured
     - Fast, allowed
   * - Lane 0 codeword RAM
     - 0.636
     - 0.465 to 4.41
     - 0.305
     - 0.241 to 1.56
   * - Lane 1 codeword RAM
     - 0.563
     - 0.359 to 4.71
     - 0.252
     - 0.193 to 1.69
   * - Line 0 deinterleave RAM
     - 0.489
     - 0.389 to 5.97
     - 0.243
     - 0.150 to 2.41
   * - Line 1 deinterleave RAM
     - 1.201
     - 0.407 to 5.76
     - 0.486
     - 0.211 to 2.46
   * - Line 2 deinterleave RAM
     - 0.750
     - 0.556 to 6.00
     - 0.325
     - 0.240 to 2.48
   * - Line 3 deinterleave RAM
     - 0.749
     - 0.616 to 5.99
     - 0.326
     - 0.267 to 2.43
   * - Reorder bank 0
     - 0.760
     - 0.370 to 6.78
     - 0.290
     - 0.209 to 2.44
   * - Reorder bank 1
     - 0.716
     - 0.318 to 6.66
     - 0.260
     - 0.182 to 2.39

The lower bounds are set by hold into the RAM and include the hold delay
cells that repair put in, so each macro needs about 0.3 to 0.6 ns at slow and
0.15 to 0.27 ns at fast with those cells in place. The upper bounds are set
by hold out of the RAM, where the macro's own clock-to-output leaves 1.2 to
2.2 ns at fast.

Every RAM output drives a flop some hundreds of microns away. Lane 0's RAM
output ``A_DOUT[16]`` drives one 269 um away, and its routed load is 67.5 fF
against the RAM's limit of 64 fF in run signoff-2. Electrical repair judges a
net by its placement estimate, which misses the router's detour. Buffering
only that output moved the miss to ``A_DOUT[18]`` at 64.25 fF (run
closure-1), so the closure rounds now put a buffer beside each driver that
has less than 20% of its limit left on the extracted wires, which picks 13
RAM outputs on the database of run signoff-2.

The first two ways of keeping the RAM read registers at the RAM pins failed
on the netlist of the shared pool (run place-4). A fence in strips along the
pin edges made global placement diverge, and registers fixed in rows beside
each RAM left ties and repair buffers that legalisation could not place.
The flow now puts each register whose D pin is a RAM output's only load in
front of its pin, in the first rows outside the macro's halo, and holds it
there while global placement places the rest around it. Legalisation then
moves it by a few sites. In run place-5 every RAM output drives its register
directly, 68 um from the pin at most, with no buffer.

Block size
----------

The block has 86,308 synthesized cells (RTL cbc34e6, Yosys's own ABC script,
run signoff-7) against the requirement's figure of about 31,000, within the
93,000 that the sign-off's size check allows (103,502 with the platform's
area script, run place-5). With the area script, the tracker's per-line records (27,600 with
eight tags), the two solvers (14,100), the pool's page table (13,200) and the
register file (7,200) are where it could shrink. Fewer records per line would
need a different tag scheme for small DTUs, and a page table in flops costs
about 9,000 cells more than the fixed slots it replaced.

Timing after routing
--------------------

The kit's extraction rules are nominal, and sign-off times the slow corner
with their capacitance times 1.12 and the fast corner times 0.88. Straight
from the router, the block missed setup by 0.820 ns at slow on 298 endpoints
and hold by 0.036 ns at fast (run route-1). The flow therefore ends with three
closure rounds on the routed database, and each of them reads the previous
round's extraction scaled the same way (round 1 reads the router's). On the
same database this extraction gives exactly sign-off's slack (-0.416 ns and
-4.275 ns in all on the database of run signoff-1, and -0.30819 ns on the
first closure round of run route-2).

Most of what routing cost came from single-size gates driving long nets
with slow edges. On the DERIVE step of the register file a ``nand2_1`` and an
``a21oi_1`` switched at 1.5 and 2.1 ns on the estimates of the global routes,
their routed loads came out 1.3 to 1.4 times higher, and the two gates lost
1.2 ns between global route and routing (run route-5). Averaged over all nets
the estimates of the global routes are fair (0.87 of the extracted wire
capacitance, and 1.03 on nets of 50 to 100 fF). So, before routing, every
repair holds slews to 40% of the kit's 2.51 ns limit, and the global-route
stage repairs the electrical limits, setup and hold again on the parasitics of
its own routes. Together they took the routed start from -2.167 ns to
-0.927 ns (run route-6), with 937 more cells.

Each round repairs the electrical limits, setup and hold, and antennas. Repair
re-times every net that it touches, and with only a SPEF loaded such a net has
no wire at all (EST-0027). An ECO that worked that way read +0.013 ns after
repair, and sign-off found -0.416 ns on 39 endpoints (run signoff-1). On the
refrozen RTL the same ECO took setup from -2.779 ns only to -2.399 ns, and TNS
from -204 ns to -407 ns (run route-2), so it was dropped and the closure rounds
start from the router's output. They load placement estimates under the SPEF,
so a touched net is timed on its Steiner tree. The estimates' wire
capacitance is raised by 10%, because on 3,723 sampled nets of run route-2 the
extracted wire capacitance was 1.07 to 1.10 times the estimate for nets under
200 um. Rounds repair to a margin of 0.15 ns, since a rerouted net's detour
can still cost more. Setup is repaired under the functional constraints with
``scan_en`` held at 0, since its input-delay paths are timed in no sign-off
mode, and hold with ``scan_en`` free so that the shift paths keep their
margin. Electrical repair frees ``scan_en`` and ``test_mode``, as placement
does. Each round then legalises its new cells and every antenna diode with the
padding in force and clear of the grid's vias, and routes the nets whose pins
changed with every other net held as fixed wiring. The router checks no held
wire against a cell, so before routing a sweep finds every net whose Metal1
wire or via pad overlaps a Metal1 pin or obstruction of another net's cell,
and those nets are routed too. Without the sweep, run route-6's closure
rounds left 33 such nets, which failed sign-off's DRC and LVS (run
signoff-3). Nets that the
router names in its markers are routed again in the next pass.
Then the round repairs antennas on the routed wires and extracts its result
for the next round. Run route-6's first round took 1,162 s in all this way,
where run route-3's, routing all nets in each pass, took 11,398 s. Rounds 2
and 3 may also rebuffer, because the endpoints that rounds without buffering
left behind sat behind gates that come in one size only, such as
``sg13g2_nand3_1`` driving 90 fF of routed load (run signoff-2).
Round 1 neither rebuffers nor removes buffers, and it routes globally afresh
before its incremental global route, because on the router's own database
setup repair stopped the incremental global route twice with GRT-0703 (run
route-3). A round whose start
already meets setup, hold and the load limits passes the database on
unchanged.

The rounds do not repair on the extracted wires as the paragraph above
intends. Once placement estimates are set, ``repair_design`` and
``repair_timing`` estimate every net again when they start, so after the
electrical repair the unchanged nets are timed on their estimates too. Run
route-7's second round left two hold misses on its extraction, at g_line[3]'s
RAM input ``A_DIN[12]`` (-0.182 ns at slow, -0.047 ns at fast) and at
``u_fec_regs.event_count[0]`` (-0.108 ns at slow). The third round read them
as +0.280 and +0.193 ns once its electrical repair had run, and its hold
repair found nothing. So the flow ends with a hold ECO stage after the trunk
stage (``flow/stages/hold_eco.tcl``). It reads the extracted parasitics
alone, repairs setup by sizing cells up and then hold, and routes the changed
nets with every other net held, as a round does. The nets that it adds are timed with no wire,
which reads their delay short and so judges hold on the safe side. On
route-7's second-round database it inserted four hold buffers, and the
extraction then read +0.095 ns at slow and +0.061 ns at fast, with setup
unchanged at +0.073 ns. The rounds' setup repair still works on estimates,
and a round can still leave a setup miss that only the extraction shows
(route-7's third round ended at -0.040 ns after reading -0.030 ns on its
estimates); making the rounds keep the extraction in view is open.

The two hold misses of route-7 had a second cause. The nets through which
they run, ``g_line[3].ram_a_din[12]`` and
``u_dtu_tracker.g_line[0].u_line.ev_good``, had no wire at all from the
second round on, so they were timed with no wire and read short, and the
release run's sign-off found them open (run signoff-4). Repair that tries a
move and undoes it leaves a net's pins as they were and its wire gone, and
the rounds and the ECO listed only the nets whose pins had changed. They now
list every net with two pins or more and no wire, the held routing routes
any such net at its start and after each antenna repair, and it fails when
one is left at its end. Redone on route-7's trunk-stage database, the ECO
left no net without wire, and its extraction read hold +0.094 ns at slow and
+0.044 ns at fast, with setup -0.0014 ns at slow at the tracker's
``judge_next[7]``.

That setup miss came from the ECO's pin swaps. Its setup repair first sized
cells and swapped pins, and a swap moves a net to a pin that the extraction
does not hold, so the swapped nets were timed with no wire. The ECO swapped
the inputs of two gates on the path to ``judge_next[7]``
(``sg13g2_nor4_2`` and ``sg13g2_nand4_1``, the second driving 78 fF), read
+0.155 ns, and the routed path came out 0.09 ns slower through those two
gates than before the ECO. Sizing keeps every net's pins and so its
extraction, and the ECO now sizes only. Redone on route-7's trunk-stage
database it sized three cells up, read +0.155 ns, and the routed extraction
read setup +0.155 ns and hold +0.094 ns at slow and +0.044 ns at fast. Both
fixes ran in the full build route-8 (old netlist), whose sign-off passes every
design item (run signoff-5).

Port registers. Sign-off holds the clock arrival at the registers on port
paths within 500 ps of their mean, for each clock and corner; the tree
builder balances the whole tree and not that set. In the first build with
Yosys's ABC script (run route-9), ``u_core_reset``'s two synchronizer flops,
on ``rst_n``'s path, hung on a leaf under a branch that drives 0.43 pF and
arrived 0.511 ns after the mean at slow (sign-off, run signoff-6). The ECO
stage now finds the port registers by tracing each port's net through logic
to the first registers (scan and clock ports left out), takes each clock's
mean arrival at slow, and connects a register that arrives more than 0.40 ns
after its clock's mean to the net above its leaf buffer, where that net's
driver keeps a fanout of 8 at most. Its hold repair and the held routing then
follow as for any change. On route-9's trunk-stage database it found 135
port registers on ``clk`` (mean 3.497 ns with the late derate) and 84 on
``pclk``, and moved five on ``clk``: the two ``u_core_reset`` flops (0.547 ns
after the mean) and three of ``u_apb_reset_to_core``'s (0.507 to 0.520 ns).

.. list-table:: Slack at slow on each stage's extraction, run route-7
   :header-rows: 1

   * - Database
     - Setup WNS
     - Hold WNS, slow / fast
   * - Router output (as route-6)
     - -0.927 ns
     - -0.136 / -0.067 ns
   * - Closure round 1
     - -0.314 ns
     - 0.087 / 0.008 ns
   * - Closure round 2
     - 0.073 ns
     - -0.182 / -0.047 ns (two nets without wire)
   * - Closure round 3
     - -0.040 ns
     - -0.182 / -0.047 ns
   * - Trunk stage
     - -0.025 ns
     - 0.097 / 0.033 ns (its antenna repair routed the nets again)
   * - ECO, final (sign-off: -0.0014 ns, -0.187 ns)
     - -0.001 ns
     - -0.187 / -0.045 ns
   * - ECO redone with the fix
     - -0.0014 ns
     - 0.094 / 0.044 ns
   * - ECO redone, sizing only
     - 0.155 ns
     - 0.094 / 0.044 ns

The tree stage gives the few registers that the tree builder hangs on a trunk
a leaf buffer of their own, placed at their centre. Where those registers lie
far apart, that leaf is long. In run route-2 one spanned 800 um, and sign-off's
clock check found 172 ps of slew at the typical corner against 150 ps. So each
closure round first gives every register more than 100 um from its leaf
buffer a buffer of its own beside it, on the same trunk net (six registers on
the routed database of run route-3).

In run signoff-2 the first round sized 52 cells and swapped 69 pin pairs
(-0.416 ns to -0.265 ns, 11 endpoints), and the second rebuffered 11 nets
behind gates that come in one size only, such as ``sg13g2_nand3_1`` with
90 fF of routed load. Sign-off then finds setup met by 0.045 ns at slow and
every hold item met.

.. list-table:: Slack at slow, on each round's extraction
   :header-rows: 1

   * - Database
     - Setup WNS
     - Setup TNS
     - Hold WNS, fast
   * - Router output (run route-1)
     - -0.820 ns
     - -61.05 ns
     - -0.036 ns
   * - ECO
     - -0.416 ns
     - -4.275 ns
     - 0.049 ns
   * - Closure round 1
     - -0.265 ns
     - -1.390 ns
     - 0.062 ns
   * - Closure round 2
     - 0.045 ns
     - 0
     - 0.062 ns

On the refrozen RTL, with repair on the global routes and closure rounds that
route only what they change (run route-6):

.. list-table:: Slack at slow, refrozen RTL
   :header-rows: 1

   * - Database
     - Setup WNS
     - Setup TNS
     - Hold WNS, fast
   * - Router output
     - -0.927 ns
     - -45.49 ns
     - -0.067 ns
   * - Closure round 1
     - -0.306 ns
     - -0.665 ns
     - 0.008 ns
   * - Closure round 2 (round 3 passes it on)
     - 0.075 ns
     - 0
     - 0.044 ns
   * - Final, after the trunk stage
     - 0.075 ns
     - 0
     - 0.033 ns

Clock tree figures
------------------

Insertion delay is the propagated arrival of the rising clock edge at a
register's clock pin, taken midway between the early and late arrival so that
the OCV derate cancels. Skew is the largest minus the smallest insertion
delay over one clock's registers, with clock gates and RAM clock pins left
out. The RAM lead is the mean register insertion delay less the RAM pin's.
Utilization after routing counts every standard cell but fill, plus the
macros, over the core area. ``make clock-figures`` measures them one corner
at a time on the final database, with sign-off's SPEF files.

Run signoff-2, with sign-off's SPEF files, one corner per session:

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 16 16

   * - Corner
     - Utilization
     - Mean insertion, clk
     - Skew, clk
     - Skew, pclk
     - RAM lead
   * - slow
     - 0.5830
     - 3.222 ns
     - 0.561 ns
     - 0.040 ns
     - 0.40 to 1.00 ns
   * - fast
     - 0.5830
     - 1.370 ns
     - 0.243 ns
     - 0.018 ns
     - 0.22 to 0.40 ns


Figures
=======

The figures used above are defined here once. The outline figures come
from the floorplan stage of run route-11 (the flow's synthesis of cbc34e6 at
the outline fixed for it), the cell count from the area script's synthesis
of cbc34e6 (run place-5), and the port use from ``python3 -m model.report
--report`` and ``--pool``.

.. |cell_count| replace:: 103,502
.. |cell_area| replace:: 1,502,363 um2
.. |die_w| replace:: 3,159.36 um
.. |die_h| replace:: 1,973.16 um
.. |core_w| replace:: 3,139.20 um
.. |core_h| replace:: 1,950.48 um
.. |north_channel| replace:: 943.2 um
.. |logic_band| replace:: 1,179 um
.. |peak_ring_words| replace:: all 64 words whenever more than one line is active
.. |peak_pool| replace:: 60 of 64 pages at R = 16 and 64 at R = 2, four lines ending D = 16 DTUs together (all 64 at D = 15, where more are needed)
.. |lane_port_use| replace:: 0.502 accesses per byte
.. |bank_use| replace:: payload 0.31, corrections 0.06, egress 0.11, total 0.48 on each bank (peak 0.71 and 0.67 over 256 cycles)
.. |dint_port_use| replace:: port A 0.50, port B 0.50 (peak 0.99 over 256 cycles)
.. |lane_balance| replace:: equal at D = 1, 2.6% apart at D = 15 over 5 DTUs (1% takes about 28 DTUs per line)
.. |ram_hold_slack| replace:: not yet measured (clock tree not built)
