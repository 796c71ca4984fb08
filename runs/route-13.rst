Release 1.1 at the outline of cbc34e6
=====================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-9`` at 8 flow
threads, in a clone of 3438735 whose build folder started empty, from 02:59
UTC on 2026-12-24. The flow is run route-13 and its sign-off run signoff-9.
It differs from route-12 in the trunk fallback, which now also takes away
every held signal net within 20 um of a trunk marker (runs/route-12.rst,
route-12-trunks2).

.. code-block:: text

   3438735  synth 161 s, global_place 36 s, place 925 s, cts 208 s,
            global_route 536 s, route 2220 s, extract 56 s,
            closure1 390 + 1123 s, closure2 395 + 501 s,
            closure3 147 + 180 s, trunks 1842 s (fallback included),
            eco 387 + 468 s, final 75 s, gds 18 s, sign-off 1,890 s at -j 12

Placement and the tree repeated route-12 (-0.132 / -0.428 ns and +0.005 ns),
but detailed placement did not: global routing and the router's result
equal those of run route-11 instead, to the last digit.

.. code-block:: text

                          route-12                  route-13
   placement              -0.132 / -0.428           -0.132 / -0.428
   tree                   +0.005 / 0                +0.005 / 0
   global route, before   -0.991 / -51.400          -0.735 / -51.626
   global route, after    -0.128 / -0.411           -0.080 / -0.237
   router output          -0.648 / -14.833          -0.810 / -18.637
   closure round 1        -0.120 / -0.250, +0.019   -0.003 / -0.003, +0.012
   closure round 2        +0.011 / 0, -0.004        +0.131 / 0, +0.021
   closure round 3        +0.033 / 0, +0.058        +0.131 / 0, +0.021
   trunk stage            n/a                       +0.135 / 0, +0.024
   ECO, extracted         +0.029 / 0, +0.062        +0.135 / 0, +0.037

The trunk stage's four passes left three markers on two trunks: the notch
of ``clknet_3_2_1_back_clock`` at ``clkbuf_4_4_0_back_clock`` again, and
``g_line[1].u_dint_line.clk`` against ``net25059`` and a ``VSS`` shape. The
fallback then routed both on Metal4 and Metal5 without a marker:

.. code-block:: text

   reach 20 um: signal nets taken away 352, 351 of them within the reach
   reach 20 um, trunks first: nets 2 (clknet_3_2_1_back_clock g_line\[1\].u_dint_line.clk) layers Metal4-Metal5 markers 0
   reach 20 um, then the signal nets: nets 352 layers Metal1-Metal5 markers 0 held_nets_changed 0 unrouted 0

Sign-off failed on one check:

.. code-block:: text

   SIGNOFF FAIL gfast_fec (not signed off): 28 passed; failed: routing
   fail rules/Short/Metal5: 2 in .../routing/violations.txt: net20469 and obstruction:
     at 1499.600 1126.860 um, net20469 and obstruction: at 1563.440 1125.180 um

   setup func slow +0.135042 ns; hold +0.037412 ns (shift, fast)
   port skew 0.354 ns of 0.5 (func, clk); clock slew 122.3 ps
   IR 0.19% (2.301 mV); power 100.86 mW; wire 7.122 m; cell area 1,982,301 um2

The two shorts are wrong-way Metal5 jogs of ``net20469`` (1.46 and 1.88 um
long) across two reserved Metal5 tracks at the top edge of lane 0's
codeword RAM. They are the two markers of the route stage's own report
(``route_drc.rpt``), the same as in run route-11, and every later stage kept
them, because the closure rounds, the trunk stage and the ECO route again
only the nets that they change. Routed alone with every other net held on
this run's ECO database, ``net20469`` ended without a marker and off the
reserved tracks (81 s at 4 threads).

A stage after the ECO now routes again every signal net with a shape on a
block obstruction (fa4a0d6, ``reserved`` in flow/flow.mk). The clone was
moved to fa4a0d6 and ``make signoff SIGNOFF_ARGS=--record
HANDOFF_RUN=signoff-10`` was run in the same folder. Every stage up to the
ECO has the same inputs at both commits, so make kept them, and it ran the
new stage, the final database, the GDS, the hand-off views, sign-off and
the own checks. The database therefore comes from two commits, and no
``make signoff`` of fa4a0d6 from an empty build folder has been run.

The own checks of signoff-9 did not run. Its first own-check target read
the moved flow.mk and began the new stage beside a ``make reserved``
already running in the same folder, so both were stopped, and the stage
then ran once under ``make signoff``.

The new stage found ``net20469`` alone, routed it without a marker and
added one antenna diode (``reserved_route.rpt``):

.. code-block:: text

   changed pass 1 signal nets 1 layers Metal1-Metal5 markers 0 held_nets 110065 held_nets_changed 0
   antenna check 1 violations 1 diodes 1 nets 1 other_nets_changed 0
   antenna check 2 violations 0 diodes 0 nets 0 other_nets_changed 0
   setup_wns_slow 0.135  hold_wns_slow 0.176  hold_wns_fast 0.037
   reserved_nets 23 s, reserved 569 s, final 75 s, gds 18 s, sign-off 1,692 s at -j 12

Run signoff-10 passed every check, and every own check and hand-off view
passed in the same ``make signoff``:

.. code-block:: text

   SIGNOFF PASS gfast_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ok    make --no-print-directory scan-sim
   ok    make --no-print-directory xprop-sim
   ok    make --no-print-directory rules-check
   ok    make --no-print-directory current-density
   ok    make --no-print-directory clock-figures
   ok    make --no-print-directory handoff

   setup func slow +0.135042 ns; hold +0.037412 ns (shift, fast), +0.176419 ns at slow
   port skew 0.354 ns of 0.5 (func, clk), 0.052 ns of 0.6 (func, pclk)
   clock slew 122.3 ps; clock latency 3.391 ns at slow
   size 86,308 logic cells (91,773 with buffers), cell area 1,982,306 um2
   IR 0.19% (2.301 mV); power 100.86 mW (clock 33.62 mW); wire 7.122 m
   rules check: trunks 100.000% on Metal4 and Metal5 (1,050 nets), 0 shapes on reserved tracks

runs/signoff.csv holds this run's ``--record``.
