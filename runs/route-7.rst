Release build: closure rounds with the sweep, a stopped third round, and the ECO stage
=====================================================================================

This run is the flow part of the release run (signoff-4): ``make signoff
SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-4`` at 8 flow threads, in a clone
of the repository with a build folder of its own that started empty. It
started at 7d5b1ec and stopped twice on flow faults. Each time the fault was
mended and committed, the clone was fast-forwarded, and ``make signoff`` was
started again in the same folder, which reran only the stages whose inputs
had changed in content (each stage's ``.sum`` file lists its inputs'
digests):

.. code-block:: text

   7d5b1ec  synth 253 s, place 1081 s, cts 302 s, global_route 467 s,
            route 2219 s, extract 50 s, closure1 361 + 1032 s,
            closure2 408 + 415 s, closure3 398 s, closure3_route failed
   854fb98  closure1 330 + 936 s, closure2 349 + 394 s, closure3 358 + 435 s,
            trunks stopped by hand in its antenna repair (below)
   a292105  trunks 1942 s (9aa28c7 landed while it ran; the ECO stage and
            everything after it ran with 9aa28c7's files)
   9aa28c7  eco 429 + 749 s, final 88 s, gds 15 s, then the sign-off run
            (run signoff-4)

Synthesis to extraction are the same as run route-6's: the routed database
is byte for byte route-6's (``cmp`` of ``route.odb``).

Closure rounds
--------------

With the sweep for blocked nets (3545f89), the rounds differ from route-6's:

.. code-block:: text

   round 1: 35 blocked nets + 1,086 changed; passes 293 -> 0 markers;
            17 antenna violations, 26 diodes
            after: setup -0.314 / -0.740 ns, hold 0.087 slow, 0.008 fast
   round 2: 70 changed + 1 blocked; 6 -> 0 markers
            after: setup +0.073 / 0, hold -0.182 slow, -0.047 fast
   round 3: 18 changed; 1 marker in four passes (first build), 0 in the third
            pass with its neighbours (854fb98)
            after: setup -0.040 / -0.040, hold -0.182 slow, -0.047 fast

Round 3, first build: the repair sized ``fanout22013`` from ``buf_1`` to
``buf_2`` and moved it 2.9 um. Its output net ``net22005`` kept one marker
through four passes, a Metal1 short to the cell's own VSS pin at
(1807.7, 1033.2) um: the router entered the pin on Metal1 from the left,
because held wires closed its other access. Routing the net alone again
changes nothing, so from 854fb98 a marker that a signal net keeps from one
pass to the next gets the held signal nets within 1 um of its box routed with
it. Here that was six nets, and the pass ended with 0 markers.

Hold after round 2: the misses are at g_line[3]'s RAM input ``A_DIN[12]``
(-0.182 ns slow, -0.047 ns fast) and at ``u_fec_regs.event_count[0]``
(-0.108 ns slow), on round 2's extraction. Round 3 read them and then did not
repair them:

.. code-block:: text

   closure3 log:  start of closure3: setup 0.0733 hold -0.1821
                  [INFO RSZ-0033] No hold violations found.

The same round run with probes after each step (outside the flow):

.. code-block:: text

   step                     A_DIN[12] slow   event_count[0] slow
   after the SPEF is read       -0.182            -0.109
   after repair_design          +0.280            +0.193
   after setup repair           +0.280            +0.193

``repair_design`` estimates every net again once placement estimates are set,
and ``repair_timing`` does the same when it starts, so a round repairs on
estimates, and the extraction that it read is out of view. A hold-only ECO
with the estimates still set reported ``WNS -0.182`` at its first iteration
and ``+0.061`` at its last with no buffer inserted, for the same reason.

ECO stage
---------

``flow/stages/hold_eco.tcl`` (a292105, 9aa28c7) runs after the trunk stage.
It reads only the extracted parasitics, so that the nets it adds are timed
with no wire, repairs setup under the functional constraints by sizing and
pin swaps (moves that add no net), then hold with the scan enable free, and
routes the changed nets with every other net held. Tried on this run's
databases before it entered the flow:

.. code-block:: text

   on round 2's database:  4 hold buffers, 9 nets routed, 0 markers;
                           extraction: setup +0.073, hold +0.095 slow, +0.061 fast
   on round 3's database:  3 cells sized, 2 pin swaps, 4 hold buffers,
                           17 nets changed; before routing setup +0.156,
                           hold +0.061

Trunk stage
-----------

The trunk passes ended as in run route-6, with two Metal4 markers on
``g_line[1].u_dint_line.clk`` (against ``net30623`` and against itself). The
fallback of a292105 routed the trunk first on Metal4 and Metal5 with
``net30623``'s wire taken away, then ``net30623`` on every layer:

.. code-block:: text

   trunks first, signal nets taken away: nets 1 (g_line\[1\].u_dint_line.clk)
     layers Metal4-Metal5 markers 0 held_nets_changed 0 unrouted 0
   then the signal nets: nets 1 (net30623) layers Metal1-Metal5 markers 0
   antenna check 1: 1 violation, 1 diode; 4 nets routed again, 0 markers
   antenna check 2: 0 violations; legality pass
   after, extracted: setup -0.025, hold 0.097 slow, 0.033 fast

The antenna repair took 248 s. In the build of 854fb98 the same step had run
for 12 minutes before it was stopped, and on a test copy it took 7,904 s:
each router call of the held routing writes the block pins' access points
again without removing the old ones (10,132 points after route-6's third
round, 16,173,756 after the trunk passes), and global routing compares every
pair of a pin's points. The fallback's first step now removes the copies
(4,044,544 here, 464 left). The closure rounds still double the count with
each router call.

Final database and its fault
----------------------------

.. code-block:: text

   eco: setup -0.025 -> +0.155 ns (sizing and swaps), hold 0.033 -> 0.060 ns
        (scan enable free), 94 nets changed; routed in four passes (the
        fourth with 5 neighbours released), 0 markers
   final_timing.rpt (flow extraction, scaled as sign-off scales it)
   setup_wns_slow -0.001   hold_wns_slow -0.187   hold_wns_fast -0.045

The hold misses of round 2 came back after the ECO, on the same two paths.
Their cause is not the clock or the extraction: the nets
``g_line[3].ram_a_din[12]`` and ``u_dtu_tracker.g_line[0].u_line.ev_good``
have no wire at all in the databases of rounds 2 and 3 and of the ECO, so
they are timed with no wire and the hold paths through them read short. A
count of the nets with two pins or more and no wire:

.. code-block:: text

   route 0, closure1_repair 1,089 (1,086 listed), closure1 0,
   closure2_repair 73 (70 listed), closure2 3, closure3 3, trunks 0,
   eco_repair 96 (94 listed), eco 2, final 2

   closure2, closure3: cfg_giveup[59], g_line[3].ram_a_din[12],
                       u_dtu_tracker.g_line[0].u_line.ev_good
   eco, final:         g_line[3].ram_a_din[12], u_dtu_tracker.g_line[0].u_line.ev_good

A repair move that is tried and then undone leaves the net's pins as they
were and its wire gone, and the rounds listed only nets whose pins changed.
The trunk stage's antenna repair happened to route the three nets again (its
extraction read hold +0.097 ns slow and +0.033 ns fast, the A_DIN[12] path
+0.133 ns with 56 fF on the register's output), and the ECO's repair took
two of them away again. The fix (after this run): the rounds and the ECO
list every net with two pins or more and no wire, the held routing routes
any such net that it finds at its start and after each antenna repair, and
it fails when one is left at its end. Its sweep named both nets on this
run's ECO database. The ECO of the fix was run on this run's trunk-stage
database in a folder of its own (its last step stopped on a fault of the new
check, since mended; the database, SPEF and slacks below were written before
it):

.. code-block:: text

   nets without wire 96, changed nets 96 (94 before the fix)
   passes 7 -> 1 -> 1 -> 0 markers (5 neighbours released in the fourth)
   nets with two pins or more and no wire afterwards: 0
   extraction: setup -0.0014 ns slow (judge_next[7], as in sign-off),
               hold +0.094 ns slow, +0.044 ns fast

So the fix closes hold, and setup stays 1.4 ps short at the tracker's
``judge_next[7]``: the ECO's sizing read +0.155 ns before the resized cells'
nets were routed again. The fixed chain (closure rounds, trunk stage and ECO
of the commit after this run) has not run in a full build.
