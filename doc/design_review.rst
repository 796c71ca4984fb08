=======================
gfast_fec design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each worked concrete cases through
it and reported only faults they could show. A second review of the plan
added six cases. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their ``+test`` plusarg, ``python3 -m model.cycle_model`` is the cycle model,
``make model`` runs the Murphi models of the tracker, and flow runs are the
placement run's checks unless named otherwise.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four lines at 400 Mb/s with D = 1, N = 255 send every codeword to
       lane 0, which needs 1.887 bytes per cycle against 1.0.
     - serious
     - Codewords go to the lanes alternately by a running count per line.
     - ``+test=depth`` (all lines at D = 1, then D = 15), ``+test=workload``,
       ``python3 -m model.cycle_model``
   * - 2
     - One line at the full pair rate needs every access of a single-port
       deinterleave RAM for its writes (D = 1, N = 255), so the read-out
       falls behind and the next DTU overwrites unread units.
     - serious
     - Two-port RAM with writes on port A and the read-out on port B, D = 1 as
       a ring of four-byte units, and a per-line traffic contract
       (DTU_PERIOD).
     - ``+test=fullrate`` (back-to-back DTUs at D/N = 1/255, 3/255, 15/255,
       16/255, no overrun), ``python3 -m model.cycle_model``
   * - 3
     - With N = 255 the units of the last column never complete under the
       odd-column rule and are lost when the next DTU starts.
     - serious
     - A unit is written when its last real byte arrives.
     - ``+test=depth`` (every byte of odd N compared, byte 254 included)
   * - 4
     - Four lines ending blocks together at D = 8, N = 200 hold all four slots
       of each lane until their corrections are copied out, long after each
       line needs a new slot. All four lines overrun.
     - serious
     - One 256-byte ring per line per lane. Raw payload goes to the reorder
       buffer as the syndromes read it, and corrections follow there by
       read-modify-write.
     - ``+test=aligned`` (D = 8, N = 200 and D = 16, N = 255, peak ring use),
       ``python3 -m model.cycle_model``
   * - 5
     - Two-byte ring writes, syndrome reads and copy-out reads need 256
       accesses for 255 bytes of one codeword, so a lane cannot keep one byte
       per cycle.
     - serious
     - The read-out packs two units into one 32-bit write, and one read serves
       the syndromes and the raw copy, about 0.5 accesses per byte.
     - ``python3 -m model.cycle_model`` (port use), ``+test=fullrate`` (lane
       never idle while a ring holds bytes)
   * - 6
     - With D = 2, N = 32 the next codeword of a line starts in another slot
       while the last word of the previous one is in the pipeline, and one
       line context folds both together.
     - moderate
     - One ring per line, consumed strictly in order, so a context always
       belongs to one codeword.
     - ``+test=switching`` (line change on every pair, syndromes and
       corrections compared)
   * - 7
     - Four lines at D = 16, N = 255, R = 16 fill 15,296 of 16,384 bytes with
       DTUs in decoding, so a good DTU behind a gap has no room.
     - moderate
     - Replaced by per-line slots with one slot kept for decoding (second
       review, case 1). A good DTU without room is acknowledged bad and sent
       again, so it is never lost.
     - ``+test=retrans`` (four aligned lines, one corrupted DTU and its
       retransmission, in-order delivery, peak pool use), ``make model``
   * - 8
     - Line 0 ends a DTU and line 1 then holds the stream at the full pair
       rate for as long as it likes, so line 0's decoding waits without bound.
     - serious
     - The per-line traffic contract bounds every burst, and the specification
       derives the smallest safe DINT_DELAY from it.
     - ``python3 -m model.cycle_model``, ``+test=fullrate`` (one line at the
       contract's limit after the others end DTUs, no late acknowledgment)
   * - 9
     - Line 0 is disabled ten cycles after a DTU ends and set to D = 1,
       N = 32, R = 2. The old block is read out and timed with the new
       configuration.
     - serious
     - The enable bit is always writable and stops intake. The line stays busy
       until its last acknowledgment and packet have left, and configuration
       writes end with ``pslverr`` until then.
     - ``+test=reconfig`` (disable and reprogram one pair after a DTU ends,
       enable again at once)
   * - 10
     - After three accesses both toggles are 1. ``rst_n`` alone clears one and
       the core replays the last access, and ``presetn`` alone makes the core
       run an access from payload registers being reset.
     - serious
     - Four-phase handshake, each reset synchronized into the other domain,
       payload held without reset, and ``pslverr`` until both domains are out
       of reset and the handshake is idle.
     - ``+test=resets`` (each reset alone in mid-access and mid-traffic, odd
       and even access counts, an access in the first cycle after release)
   * - 11
     - Reserved Metal5 tracks every 1.68 um and rails every 3.78 um leave a
       legal via stack landing for only about a quarter of the rails, so most
       rows would float.
     - serious
     - Short vertical Metal2 staples under each TopMetal1 strap tie every rail
       to a same-net rail whose stack lands between reserved tracks.
     - Placement run's checks (unconnected supply), power grid check with the
       reserved tracks as blockages, rules check on the routed database
   * - 12
     - Three codeword RAMs and a reorder bank in the north row need 2,344 to
       2,424 um against a core about 2,345 um wide.
     - serious
     - The codeword RAMs move into the logic band. Each row holds two
       deinterleave RAMs and a reorder bank (2,155 um of macros), with a
       channel of at least 200 um.
     - Placement run's checks (floorplan: macro spacing, halos, pin sides,
       channel width)
   * - 13
     - ``A_DIN`` hold of 0.908 ns at slow plus 50 ps uncertainty against a
       0.5 ns RAM clock lead and 0.32 to 0.44 ns clock-to-Q misses hold at
       many RAM pins.
     - moderate
     - Lead of about 0.7 ns at slow, checked at fast, with the rest repaired
       by delay cells.
     - Clock tree run's hold report at slow and fast, signoff timing (not run
       yet)
   * - 14
     - The reference paper's Forney form assumes roots from alpha^1. With
       G.9701's roots from alpha^0 every error value is wrong by X_j.
     - moderate
     - The specification gives the form for roots from alpha^0, and the model
       and RTL follow it.
     - ``+test=errors`` (random patterns of up to t errors for every R from 2
       to 16, against the model)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With four lines each reserving a maximum DTU, 64 bytes of the pool are
       left, so a good DTU behind a gap never finds room and is refused.
     - serious
     - Each line owns BUF_SLOTS slots of its own DTU size, one kept for
       decoding, and an enable whose region leaves the pool or overlaps
       another is refused. The specification publishes the capacity. Four
       lines at D = 16, N = 255 still get one slot each, so none can wait
       there. That is a limit of the 16 KB pool, and such DTUs are resent
       rather than lost.
     - ``+test=retrans``, ``make model``
   * - 2
     - After a retrain the far end restarts at SID 0 while the line still
       expects 1500, so new DTUs look delivered and are dropped.
     - serious
     - START_SID register, loaded into the expected SID at every enable from
       idle. The far end starts at START_SID, and software copies EXP_SID into
       it to resume without a retrain.
     - ``+test=reconfig``, ``make model`` (retrain to any SID)
   * - 3
     - Two DTUs with failed headers in a row are both acknowledged under the
       expected SID, so the second is never resent.
     - serious
     - ``ack_sid_valid`` output, low when the header failed, with SID 0. The
       far end goes by the acknowledgment time.
     - ``+test=errors`` (two failed headers in a row), ``make model`` (the
       seeded substitution is caught)
   * - 4
     - A second copy of a waiting DTU, sent because its acknowledgment was
       lost, also waits, is never released and holds its slot for good.
     - serious
     - A good DTU whose SID is already waiting is a duplicate and dropped.
       The pipeline model showed the check must come before the distance,
       d = 0 included.
     - ``+test=retrans``, ``make model``
   * - 5
     - A line whose modem stops in mid-DTU never reaches the next DTU
       boundary, so it stays busy and cannot be reconfigured without a core
       reset.
     - serious
     - Clearing the enable discards the incomplete DTU at once, without an
       acknowledgment. Completed DTUs drain as usual.
     - ``+test=reconfig`` (stop a line in mid-DTU, disable, reprogram)
   * - 6
     - ``presetn`` falls just before the core captures a write, and its
       asynchronous clear changes the held data and strobe inside the setup
       window of live core registers.
     - serious
     - Payload registers have no reset. ``presetn`` reaches the core only
       through a synchronizer, and the core finishes an access it has started
       with the unchanged payload.
     - ``+test=resets`` (``presetn`` around a write to LINE_EN), signoff's
       clock-domain crossing check
