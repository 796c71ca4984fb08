=======================
gfast_fec design review
=======================

The plan was reviewed before design work against the requirements, by
working concrete cases through it and keeping only faults that a case shows.
A second review of the plan added six cases. A third review, given the
requirements and the changed sections of the specification only, worked
cases through the shared reorder pool, the early decision and the eight tags
before their RTL was written. A fourth review read the floorplan derived
again at the RTL freeze of cbc34e6 from its floorplan and power grid stages,
before its first placement. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it.

Bench runs are named by their ``+test`` plusarg, and ``+test=random`` runs
with seeds 1 to 3. The cycle model runs as ``python3 -m model.report`` with
``--report``, ``--pool`` or ``--rules``, and ``make model`` checks the Murphi
models of the tracker. Flow checks are the placement stage's
(``make place-check``) and ``scripts/check_floorplan.py``, and runs signoff-1
and signoff-2 are ``make signoff`` on a clean checkout (see the run records). Every bench run
of the sign-off set passes on the RTL at this revision, each at a DINT_DELAY
no smaller than the safe value for its traffic. ``+test=poolstart`` and
``+test=poolexact`` pass as well. ``+test=heldblocks`` fails (sixth review,
case 4).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four lines at 400 Mb/s with D = 1, N = 255 send every codeword to
       lane 0, which needs 1.887 bytes per cycle against 1.0.
     - serious
     - Codewords go to the lanes alternately by a running count per line,
       which advances by D when a block's first step is taken.
     - ``--report`` (lanes equal at D = 1, 2.6% apart at D = 15).
       ``+test=fourlines`` has a phase of four lines at D = 1 at 400 Mb/s
       each, which passes.
   * - 2
     - One line at the full pair rate needs every access of a single-port
       deinterleave RAM for its writes (D = 1, N = 255), so the read-out
       falls behind and the next DTU overwrites unread units.
     - serious
     - Two-port RAM with writes on port A and the read-out on port B, D = 1 as
       a ring of four-byte units, and a per-line traffic contract
       (DTU_PERIOD). The RTL's read-out needs DTU_PERIOD >= 2 ceil(N/4) at
       D = 1, which the contract now states.
     - ``+test=fullrate`` (back to back at D/N 16/255, 15/255, 3/255, 1/255,
       1/33 and 2/32, no overrun), passes. ``--report`` (port B peak 0.99).
   * - 3
     - With N = 255 the units of the last column never complete under the
       odd-column rule and are lost when the next DTU starts.
     - serious
     - A unit is written when its last real byte arrives.
     - ``+test=codes`` (odd N up to 255, every byte compared), passes.
   * - 4
     - Four lines ending blocks together at D = 8, N = 200 hold all four slots
       of each lane until their corrections are copied out, long after each
       line needs a new slot. All four lines overrun.
     - serious
     - One 256-byte ring per line per lane. Raw payload goes to the reorder
       buffer as the syndromes read it, and corrections follow there by
       read-modify-write.
     - ``--report`` shows no overrun with the read-out and lane rules the
       model proposes. ``+test=fourlines`` (four lines end D = 16 and D = 8
       DTUs together) passes since the lanes serve the read-out's most urgent
       line first. Model rules 2 to 5 are still open.
   * - 5
     - Two-byte ring writes, syndrome reads and copy-out reads need 256
       accesses for 255 bytes of one codeword, so a lane cannot keep one byte
       per cycle.
     - serious
     - The read-out packs two units into one 32-bit write, and one read serves
       the syndromes and the raw copy.
     - ``--report`` (0.502 accesses per byte), ``+test=fullrate``.
   * - 6
     - With D = 2, N = 32 the next codeword of a line starts in another slot
       while the last word of the previous one is in the pipeline, and one
       line context folds both together.
     - moderate
     - One ring per line, consumed strictly in order, so a context always
       belongs to one codeword.
     - ``+test=fullrate`` (D = 2, N = 32 back to back) passes.
       ``+test=random`` changes lines on every pair, seeds 1 to 3 pass.
   * - 7
     - Four lines at D = 16, N = 255, R = 16 fill 15,296 of 16,384 bytes with
       DTUs in decoding, so a good DTU behind a gap has no room.
     - moderate
     - Per-line slots with one kept for decoding (second review, case 1).
       Still open. At that configuration each line has one slot, and every
       second DTU is refused even without a gap.
     - ``+test=workload`` (delivered 661.5 of 1,600.9 Mb/s), ``--pool``.
       Open in the specification.
   * - 8
     - Line 0 ends a DTU and line 1 then holds the stream at the full pair
       rate for as long as it likes, so line 0's decoding waits without bound.
     - serious
     - The per-line traffic contract bounds every burst, and the specification
       derives the smallest safe DINT_DELAY from it (34,314 for any legal
       traffic at four lines).
     - ``--report``. ``+test=fourlines`` (line 0 alone at the full pair rate
       after the others end DTUs, at DINT_DELAY 34,314) passes.
   * - 9
     - Line 0 is disabled ten cycles after a DTU ends and set to D = 1,
       N = 32, R = 2. The old block is read out and timed with the new
       configuration.
     - serious
     - The enable bit is always writable and stops intake. The line stays busy
       until its last acknowledgment and packet have left, and configuration
       writes end with ``pslverr`` until then.
     - ``+test=control`` (disable one pair after a DTU ends, refused
       reprogram, enable at once), which passes.
   * - 10
     - After three accesses both toggles are 1. ``rst_n`` alone clears one and
       the core replays the last access, and ``presetn`` alone makes the core
       run an access from payload registers being reset.
     - serious
     - Four-phase handshake, each reset synchronized into the other domain,
       payload held without reset, and ``pslverr`` until 10 ``pclk`` edges
       after either side leaves reset. An ``rst_n`` pulse shorter than about
       two ``clk`` cycles can still let an errored access take effect, so
       ``rst_n`` must be held low for 4 ``pclk`` cycles.
     - ``+test=resets`` (each reset alone in mid-access and mid-traffic, odd
       and even access counts, an access in the first cycle after release),
       passes. ``rst_n`` pulses of 9 ``clk`` cycles around an access start
       are tested there too, and end with ``pslverr`` and no effect.
   * - 11
     - Reserved Metal5 tracks every 1.68 um and rails every 3.78 um leave a
       legal via stack landing for only about a quarter of the rails, so most
       rows would float.
     - serious
     - The planned fix does not work. The rails with a legal landing are one
       rail in four and all of one net, so Metal2 staples to a same-net rail
       have nothing to reach for the other net. The grid instead runs a
       0.8 um Metal2 stripe under each TopMetal1 strap with a Via1 on every
       rail of that net, and stacks to TopMetal1 only where a Metal5 strap
       crosses.
     - ``make place-check`` (no unconnected supply, grid check passes for
       both nets, no Metal5 grid shape within 0.24 um of a reserved track).
       Run route-1: the grid check and LVS pass, static drop is 0.197%
       (2.4 mV), and ``make rules-check`` finds no shape on a reserved
       track.
   * - 12
     - Three codeword RAMs and a reorder bank in the north row need 2,344 to
       2,424 um against a core about 2,345 um wide.
     - serious
     - The codeword RAMs move into the logic band. Each row holds two
       deinterleave RAMs and a reorder bank (2,155 um of macros), with a
       channel of at least 200 um.
     - ``make place-check``, ``scripts/check_floorplan.py`` (north channel
       809.2 um, closest macros 40.3 um apart, run place-3).
   * - 13
     - ``A_DIN`` hold of 0.908 ns at slow plus 50 ps uncertainty against a
       0.5 ns RAM clock lead and 0.32 to 0.44 ns clock-to-Q misses hold at
       many RAM pins.
     - moderate
     - Lead of about 0.7 ns at slow, checked at fast, with the rest repaired
       by delay cells.
     - ``make clock-figures`` on the final database of run signoff-2 gives
       the RAM leads (0.40 to 1.00 ns at slow, 0.22 to 0.40 ns at fast, two
       RAMs below 0.7 ns), and the sign-off slack check times hold at every RAM
       input pin at slow and fast. Hold is met at every RAM pin in run
       signoff-2.
   * - 14
     - The reference paper's Forney form assumes roots from alpha^1. With
       G.9701's roots from alpha^0 every error value is wrong by X_j.
     - moderate
     - The specification gives the form for roots from alpha^0, and the model
       and RTL follow it.
     - ``+test=codes`` (every R from 2 to 16 with 0 to t errors and more than
       t, against the reference decoder), passes.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Each of four lines reserves a maximum DTU, which leaves 64 bytes of the
       pool, so a good DTU behind a gap never finds room and everything after
       a failed DTU is refused until it comes back.
     - serious
     - Replaced by the shared pool of 64 pages with decisions as soon as a
       DTU is decoded (third review). Four lines at 400 Mb/s now lose no DTU
       at any D, but at D = 13 to 16 no good DTU can wait behind a gap, which
       stays open in the specification.
     - ``+test=workload`` (1,600.9 Mb/s delivered), ``+test=steady``,
       ``+test=tracker`` (waiting room at the rule's edge and one past it),
       ``--pool``.
   * - 2
     - A line expecting SID 1500 is retrained and the far end restarts at 0,
       so the new DTUs look delivered and are dropped.
     - serious
     - START_SID, loaded into the expected SID when a line is enabled from
       idle. Software copies EXP_SID into it to resume without a retrain.
     - ``+test=control`` (reprogram once idle, start from START_SID),
       ``make model`` (retrain to any SID), ``+test=retrain`` (retrain to
       START_SID 2,900 with a DTU waiting and the egress held).
   * - 3
     - Two DTUs in a row lose their header. Both are acknowledged under the
       expected SID, so the second is never resent.
     - serious
     - ``ack_sid_valid`` is low and the SID 0 when the header failed. The far
       end goes by the acknowledgment time.
     - ``+test=tracker`` (two failed headers in a row), ``+test=codes``,
       ``make model`` (the seeded substitution is caught).
   * - 4
     - A waiting DTU is sent again because its acknowledgment was lost. The
       copy also waits, is never released and keeps its slot.
     - serious
     - A good DTU whose SID is already waiting is a duplicate and dropped.
       The check comes before the distance, d = 0 included.
     - ``+test=tracker``, ``make model`` (the seeded omission is caught).
   * - 5
     - A modem stops in mid-DTU. The line never reaches the next DTU
       boundary, stays busy, and can only be freed by a core reset.
     - serious
     - Clearing the enable discards the incomplete DTU at once, without an
       acknowledgment. Completed DTUs drain as usual.
     - ``+test=control`` (a modem that stops in mid-DTU, then a disable), which
       passes.
   * - 6
     - ``presetn`` falls just before the core captures a write and clears the
       held data and strobe inside the setup window of live core registers.
     - serious
     - The payload registers have no reset. ``presetn`` reaches the core only
       through a synchronizer, and a request the core has accepted is carried
       out exactly once with its own data.
     - ``+test=resets`` (``presetn`` while a write to line 3 waits), passes.
       The sign-off crossing check passes on the routed netlist of run
       route-1, with the payloads as qualified crossings.

Third review, shared pool
=========================

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four lines at 400 Mb/s, D = 16, N = 255, end their DTUs together. The
       read-out keeps them level, they finish decoding together and fill the
       pool, and the next DTUs find no page (70 pages needed at R = 2 by the
       reviewer's estimate).
     - serious
     - Lanes are told about an urgent line also once its block has been read
       out, so they clear its rings before its next block, which staggers the
       finishes. The cycle model needs 60 pages at R = 16 and 64 at R = 2,
       and 60 at D = 15, where naming only held lines needed 68. No waiting
       room is left at D = 13 to 16 (Open items).
     - ``--pool`` (every D from 1 to 16, R = 2 and 16, two phases),
       ``+test=steady``, ``+test=workload``.
   * - 2
     - Both lanes start codewords 0 and 1 of a DTU in one cycle, both miss
       page index 0, and lane 1 takes a second page for it, so the packet
       carries bytes nobody wrote.
     - serious
     - Lane 0 takes the page, and lane 1 looks the table up again in the next
       cycle and shares it. The text said otherwise and was corrected.
     - Every run with D >= 2 starts DTUs this way (``+test=steady``,
       ``+test=workload``, ``+test=codes``), ``make model`` (page model).
   * - 3
     - The give-up search passes a retransmission that starts waiting behind
       the search pointer, which then waits forever.
     - serious
     - A DTU that starts waiting or queues stops the search, which restarts
       from E (as built). The text now says so.
     - ``+test=tracker`` (a DTU that parks, and one that queues, during a
       search), ``make model`` (the pipeline model's give-up; it found the
       stall fixed in 46e3b94).
   * - 4
     - Four D = 1 lines with N = 33 at 400 Mb/s need 72 read-out cycles in
       every 70 and overrun without limit, within the old contract.
     - serious
     - The contract now bounds the read-out's share over all lines.
     - Contract only. Traffic outside it is not tested.
   * - 5
     - A slow D = 1 DTU followed by fast ones ends a ninth DTU while eight
       await acknowledgment, inside the old tag contract.
     - serious
     - The contract counts the last bytes of nine DTUs,
       7 DTU_PERIOD + ceil(D N/2) - 1 > DINT_DELAY + 2N + 40.
     - ``+test=control`` (the ninth DTU is discarded and counted),
       ``+test=fourlines`` (D = 1 at 400 Mb/s within the contract).
   * - 6
     - A DTU parked behind a busy egress offer makes the next in-order DTUs
       of its line look ahead of a gap, so with WAIT = 0 a D = 1 line beside
       three D = 16 lines loses four good DTUs in every period.
     - serious
     - In-order DTUs queue behind the offer without the room check (Q in
       Dispositions) and do not count as waiting room.
     - ``+test=fourlines`` (one D = 1 line beside three D = 16 lines with
       WAIT = 0, up to 8 DTUs queued, none refused), ``+test=tracker``,
       ``make model`` (run ``pipeline_egress``).
   * - 7
     - At D = 1 a younger DTU is decided early before an older one of its
       line and refused NOROOM.
     - moderate
     - Only the line's oldest undecided DTU can enter early (as built). Text
       corrected.
     - ``make model``, ``+test=fourlines``.
   * - 8
     - A correction of a dropped DTU waits behind payload writes and lands in
       a page already given back and taken by another DTU.
     - moderate
     - Every held write and correction looks its page up in each cycle and is
       dropped once its record has closed, and a dropped DTU's pages go back
       4 cycles after its decision, after any granted correction has written
       back. Reports come only after a codeword's corrections are written.
     - ``make model`` (the seeded early return of pages is caught).
   * - 9
     - The read-out section still gave the old tie and margin rules.
     - moderate
     - Rules 2 and 3 are written out under Read-out and lanes.
     - ``+test=rules``.
   * - 10
     - A DTU ending on a tag held by a late DTU is counted under LATE in one
       place and CONTRACT in another.
     - moderate
     - CONTRACT only. The LATE register text was corrected.
     - ``+test=control``.
   * - 11
     - A counter cleared in the cycle of an event was said to read 1, which
       is false for LOST and CW.
     - moderate
     - The field keeps that cycle's increment. Text corrected.
     - ``+test=control`` (clears stepped over a give-up of three SIDs and a
       cycle with two codeword reports). A clear that comes after the event
       in the same cycle cannot be told from one a cycle later at the
       ports.
   * - 12
     - Busy had three definitions, which disagree on a write to CODE after a
       late DTU's acknowledgment but before its last report.
     - moderate
     - One definition. Busy now also covers a tag that owes reports, so N and
       D cannot change under codewords still in the lanes (RTL changed).
     - ``+test=control`` (a write to CODE after a late DTU's acknowledgment
       is refused until its last report, then accepted).
   * - 13
     - A re-enable during the release that a disable started was unspecified,
       and the retransmitted gap DTU could then be dropped as a duplicate.
     - moderate
     - The release runs only while the line stays disabled, and a re-enable
       stops it. Text added. The RTL let a started search run on, which the
       bench found, and was fixed in cbc34e6.
     - ``+test=tracker`` (re-enable during the release, then the
       retransmitted gap DTU is delivered).
   * - 14
     - A core reset cuts a packet without ``m_axis_tlast``, and a receiver
       that is not reset merges it with the next packet.
     - moderate
     - None in the block. The integration notes require the stream receiver
       to be reset with ``rst_n``.
     - ``+test=resets`` (the cut packet).
   * - 15
     - Text: DTU_PERIOD 8,644 is 400.2 Mb/s, so four lines run 0.06% above
       the 1.6 Gb/s sum. Rule 8 still spoke of two-bit tags.
     - minor
     - The period stays (the workload measures 1,600.9 Mb/s coded). Tag text
       corrected.
     - ``+test=workload``.


Fourth review, outline at the refrozen RTL
==========================================

The review recomputed the outline (0.5203 starting utilization, 1.6012:1,
6,233,922.8 um2 of die), the north channel (943.15 um), the logic band
(1,178.71 um), every macro's position and orientation, the Metal5 straps
against the 1,174 reserved tracks (none within 0.24 um), the pin edges, the
first free row in front of each RAM (40.3 to 41.8 um from the pin edge, none
farther than before) and the west-to-east spans, and found no fault in the
geometry. The longest RAM-to-RAM spans grew by 109 um (5.9%) and the clock
port's reach to the farthest RAM by 150 um (5.1%), which the clock tree and
routing stages of run route-11 measure. Its faults were in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The specification still gave the first outline's grid figures: 1,125
       reserved tracks and 18,422 Metal5 grid shapes, where the power grid
       stage reports 1,174 and 19,497. Integration checks against this
       count.
     - moderate
     - Figures corrected, with the run that gives them.
     - Run route-11's power grid report, the abstract check of the release
       run.
   * - 2
     - The specification's Figures section named run place-5, on the old
       outline, as the source of the new outline figures.
     - minor
     - Both sources named (place-5 for the area script's cell count,
       route-11's floorplan stage for the outline).
     - Run route-11.
   * - 3
     - The x core margin was said to be whole periods of the reserved
       Metal5 tracks. Those tracks are horizontal, so the y margin (27
       tracks of 0.42 um) is the one that the reservation needs. The x
       margin is 21 sites.
     - minor
     - Text corrected.
     - ``scripts/check_floorplan.py`` (every fourth Metal5 track blocked
       across the die).
   * - 4
     - The README and the integration notes still described release 1.0's
       outline (3,024.96 x 1,890.00 um), which the limits now reject.
     - minor
     - README states that release 1.0 was signed off on the first freeze's
       outline. The README figures and the integration notes come from the
       release run at the new outline.
     - The release run of release 1.1.


Fifth review, faults at the ports of the refrozen RTL
=====================================================

Each case below keeps the traffic contract, and each was seen at the ports
of the RTL of ``cbc34e6``. The RTL mends are in one change, and each case
is a testbench phase that fails on ``cbc34e6`` and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One line at N 64, R 8, D 4, DINT_DELAY 2,007. DTUs 8 and 9 start
       133,240 cycles after DTUs 0 and 1, so each opens its tag when the old
       DTU's due time equals the cycle counter plus 3. They are acknowledged
       bad 7 cycles after their last byte and never delivered. In a
       four-state simulation a line's first DTU makes ``ack_valid`` and
       ``m_axis_tvalid`` unknown.
     - serious
     - The registered due comparison of a tag is cleared in the cycle the
       tag opens (``dtu_line``).
     - ``+test=tracker`` (reuse phase), ``make xprop-sim`` (one DTU after
       reset).
   * - 2
     - Lines 0 and 1 at the reset configuration, each sending one DTU
       slowly and the next at the full pair rate. Lines 2 and 3 never
       enabled, enabled at D = 1 and idle, or at D = 1 with a slow DTU
       always open, are named to the lanes as the most urgent line though
       their rings are empty, so the lanes fetch round robin and line 0
       overruns.
     - serious
     - Each lane takes, among the lines whose ring in it holds words, the
       read-out's critical and close lines first and then the others in the
       read-out's line order (specification, Lane timing). A line with a
       DTU open counts its slack to the later of its next block's
       completion and its next start.
     - ``+test=lanes`` and ``+test=urgency`` (urgency phase, cases A, B
       and C).
   * - 3
     - Line 1 is set to N 32, R 4, D 1 while disabled, and a DTU starts in
       the cycle the enable takes effect. It is taken with the reset
       geometry (FRAMING 24 against 40) and not delivered. A never-enabled
       line also keeps its block size at 0, which is half of case 2.
     - serious
     - The values derived from the configuration are clocked by the
       free-running clock, not the line's or lane's gated clock.
     - ``+test=control`` (enable phase, starts 0, 1 and 2 cycles after the
       enable).
   * - 4
     - One line at N 255, R 16, D 2 with ``m_axis_tready`` high: each
       120-beat packet takes 180 cycles, 2.66 bytes per cycle, where the
       pool's sizing assumes 4.
     - moderate
     - The egress queue holds three words, and the next page is looked up
       while the current one is read.
     - ``+test=fullrate`` (egress phase, 120 beats in 120 cycles).
   * - 5
     - The specification's smallest safe DINT_DELAY was short: one line at
       N 255, R 16, D 16, DTU_PERIOD 2,163 and the table's 1,881 cycles is
       late with 8 errors in each of its last two codewords.
     - serious
     - The bound counts up to 8 stall cycles per codeword and one
       correction per 8 cycles on each lane. The reset value is 34,314.
     - ``python3 -m pytest model`` (least values measured on the RTL), every
       bench run at the bound.

Sixth review, the pool at four lines of 400 Mb/s
================================================

Cases 1 to 3 keep the traffic contract, with WAIT = 0 on every line and t
errors in every codeword, and were seen at the ports of the RTL of
``98f982e`` (release 1.1). The RTL mend is one change (``66ef4f9``, with the
critical set corrected in ``506759f``). Case 4 lies beyond the contract's
rate sum and was seen on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four lines at N 255, D 15, R 2, DTU_PERIOD 8,108, each sending one
       pair every 4 cycles, so that their DTUs end within 3 cycles of each
       other. The lanes take the lines' words round robin, the four DTUs
       finish together about 8,400 cycles after their end, and the next
       DTUs' first payload writes find the pool's 64 pages taken. 12 of 28
       good DTUs are refused for room (18 of 28 at R 16). All four lines'
       odd codewords also go to the same lane in every round.
     - serious
     - At ``506759f`` the lanes took critical lines (64 cycles of slack)
       first, then close lines (256 cycles), then the rest, both in an
       order that puts the oldest block first. That left the case refused
       with the errors at random places (seventh review, case 1). As built
       now, the lanes take critical lines (128 cycles of slack) by slack
       and then every other line in that order. The odd codeword of a
       block alternates lanes across all lines (specification, Lane
       timing).
     - ``+test=fourlines`` (pool points, lines ending together at D 15
       with R 2 and 16, and D 16; ``+test=poolrate`` runs them alone).
   * - 2
     - Four lines held to exactly 400 Mb/s, pairs spread evenly over each
       DTU_PERIOD, lines 2 and 3 one sixty-fourth of a period later than
       lines 0 and 1. 12 of 28 good DTUs are refused at D 15 and 10 of 24
       at D 16.
     - serious
     - As case 1.
     - ``+test=fourlines`` (pool points at exactly 400 Mb/s, D 15 and
       16).
   * - 3
     - As case 2 with all four lines starting together. 18 of 28 good DTUs
       are refused at D 15 and 20 of 24 at D 16.
     - serious
     - Mended with case 1 of the seventh review: none is refused. On
       ``506759f`` the RTL still refused 12 of 28 at D 15 and 15 of 24 at
       D 16.
     - ``+test=workload`` (exact-rate points 6 and 7),
       ``+test=poolstart``.
   * - 4
     - Line 0 sends twelve D 3 DTUs at the full pair rate, 409 cycles
       apart, beside three held D 16 blocks (rates summing to 1.74 Gb/s)
       at DINT_DELAY 2,600, the most that its eight tags allow. Found on
       the RTL of ``506759f``, the mend of case 1: the lanes take the three
       older blocks first, and line 0's last block, with no DTU after it,
       never becomes close. Its last report comes 3,253 cycles after its
       acknowledgment. As built now (critical at 128 cycles, no close
       lines), its last two DTUs are late and none overruns; with the
       critical threshold at 64 cycles, 11 of its 12 DTUs overran.
     - minor
     - Not mended. The traffic is beyond the rate sum and the DINT_DELAY
       below the bound for it. The lanes' order follows block age, not
       each line's DINT_DELAY.
     - ``+test=heldblocks``, which fails and is not one of the sign-off
       runs.


Seventh review, the pool at exactly 400 Mb/s
============================================

Each case keeps the traffic contract (rate sum, read-out sum, DTU_PERIOD and
the tags) with WAIT = 0 on every line and every DTU good and in order, and
was seen at the ports of the RTL of ``506759f``. A refused SID is not sent
again, so a refusal also refuses the line's later DTUs as ahead of a gap.
The mend is one RTL change (3357aef): the lanes take no close line ahead
of the oldest block, and a line is critical below 128 cycles of slack.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Sixth review's case 1 at R 16 and DINT_DELAY 32,736, with the 8
       errors of every codeword at random places. The lanes take every line
       below 256 cycles of slack ahead of the oldest block, so all four
       lines are held at 256 cycles, their read-outs end within 33 cycles
       of each other about 7,180 cycles after the blocks ended, and the
       four DTUs finish together. 5 of 28 good DTUs are refused for room
       (data seed 14; 0 to 8 of 28 with data seeds 1 to 9), and 16 of 28
       on release 1.1.
     - serious
     - The lanes take only critical lines (below 128 cycles of slack)
       ahead of the line order. The lines behind the oldest block are held
       at about 128 cycles, no faster than their writers need, and the
       oldest block takes everything else, so the DTUs of a round finish
       one after another (specification, Lane timing).
     - ``+test=fourlines`` (its pool point with data seed 14;
       ``+test=poolrate`` runs the pool points alone).
   * - 2
     - Four lines held to exactly 400 Mb/s at N 255, R 2, D 15,
       DTU_PERIOD 8,108, seven DTUs a line, pairs spread evenly over
       DTU_PERIOD - 8 cycles, one byte error in every codeword, DINT_DELAY
       at the bound (32,631), lines 2 and 3 126 cycles later than lines 0
       and 1. 12 of 28 are refused, and 12 of 28 with pairs over the whole
       period at the steady DINT_DELAY (14,484).
     - serious
     - As case 1.
     - ``+test=workload`` (exact-rate points 0 and 4), ``+test=poolexact``.
   * - 3
     - As case 2 with all four lines starting together: 12 of 28 refused at
       D 15. At D 16 (DTU_PERIOD 8,649, six DTUs a line, DINT_DELAY 34,209)
       this bench's form refuses none on ``506759f``; with t errors in
       every codeword at the steady DINT_DELAY it refuses 15 of 24 (sixth
       review, case 3).
     - serious
     - As case 1.
     - ``+test=workload`` (exact-rate points 1, 2, 6 and 7),
       ``+test=poolstart``.
   * - 4
     - D 16, R 2, DTU_PERIOD 8,648, starts 8,648.3 cycles apart on average
       (exactly 400 Mb/s), pairs over 8,640 cycles, one byte error in 30%
       of the codewords at random, the steady DINT_DELAY plus 20, the four
       lines starting together. This bench's form refuses none on
       ``506759f`` either; it is kept as a check of the mend.
     - serious
     - As case 1.
     - ``+test=workload`` (exact-rate point 5).
