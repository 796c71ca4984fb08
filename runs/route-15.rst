Release 1.1: clean run of the RTL of 98f982e
============================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-11 FLOW_THREADS=12``
in a clone of 98f982e whose build folder started empty, from 03:56 UTC on
2026-12-25, on a machine of the same kind as route-14's. It is the clean
run of the mended RTL (the four mends of ``5f65b88`` and the lanes' line
order of ``98f982e``) that ``release-run`` asks for. The flow threads were
raised from 8 to 12 to fit more of the run into the machine's time, so its
stages are not comparable to the last digit with runs at 8 threads.

Synthesis gave 87,521 cells without ABC's 5,483 buffers (place-7: 86,338)
and 1,524,136 um2 of cells, so the starting utilization on the outline
fixed at ``cbc34e6`` is 0.5239. The lane-order mend adds about 1,200 cells:
two ordered sets of four lines in the read-out, each registered again in
both lanes, and the comparators behind them. The floorplan check's former
band of 0.5185 to 0.5215, the rounding band of the freeze, failed on it in
a clean CI run of 98f982e, and the check now holds the current netlist to
0.515 to 0.525 (114c0af).

.. code-block:: text

                          route-13           place-7            route-15
   placement              -0.132 / -0.428    -0.138 / -0.198    +0.001 / 0
   tree                   +0.005 / 0         -0.015 / -0.017    -0.013 / -0.016
   global route, before   -0.735 / -51.626   -0.748 / -76.326   -0.857 / -68.908
   global route, after    -0.080 / -0.237    -0.097 / -0.262    +0.070 / 0
   overflow               0                  0                  0

Global route used Metal2 at 52.7% and Metal3 at 54.1% with 9.71 m of
wire. Two clock trunk nets were on Metal3 after global route
(``clknet_1_1_1_clk_regs`` and ``delaynet_3_clk``), which the trunk stage
takes up. Stage times at 12 threads, with other work on the machine:
synth 292 s, global_place 114 s, place 1,930 s, cts 357 s, global_route
649 s.

The router left no marker (``route_drc.rpt`` empty). Closure round 1 met
setup and hold on the extraction, and rounds 2 and 3 found nothing to
repair and kept it:

.. code-block:: text

                          route-13                  route-15
   router output          -0.810 / -18.637          -0.497 / -2.815, hold -0.055 at fast
   closure round 1        -0.003 / -0.003, +0.012   +0.152 / 0, +0.041
   closure round 2        +0.131 / 0, +0.021        +0.152 / 0, +0.041 (no net to repair)
   closure round 3        +0.131 / 0, +0.021        +0.152 / 0, +0.041

Round 1 inserted 326 hold buffers. Stage times: route 2,824 s, extract
63 s, closure1 488 + 2,168 s, closure2 225 + 307 s, closure3 199 + 228 s.

The trunk stage's first pass routed the 1,152 clock trunks on Metal4 and
Metal5 with 284 markers, and the next passes cleared them by routing 141,
then 3 trunks and 5 signal nets again, so the fallback was not needed:

.. code-block:: text

   trunks pass 1 trunks nets 1152 layers Metal4-Metal5 markers 284 held_nets 110434 held_nets_changed 0 unrouted 0
   trunks pass 2 signal nets 141 layers Metal1-Metal5 markers 2 held_nets 111445 held_nets_changed 0 unrouted 0
   trunks pass 2 trunks nets 3 layers Metal4-Metal5 markers 1 held_nets 111583 held_nets_changed 0 unrouted 0
   trunks pass 3 signal nets 5 layers Metal1-Metal5 markers 0 held_nets 111581 held_nets_changed 0 unrouted 0

The ECO stage found setup +0.122 ns and hold +0.027 ns at fast on the
extraction and passed the database on without an edit. Stage times:
trunks 1,510 s, eco 179 s.

The reserved-track stage found no signal net on a block obstruction, and
the final database, GDS and sign-off followed (reserved 221 s, final 82 s,
gds 18 s). Sign-off run signoff-11 passed every check, and every own check
and hand-off view passed in the same ``make signoff``, which ended at 08:19
UTC, 4 h 23 min after it started:

.. code-block:: text

   SIGNOFF PASS gfast_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ok    make --no-print-directory scan-sim
   ok    make --no-print-directory xprop-sim
   ok    make --no-print-directory rules-check
   ok    make --no-print-directory current-density
   ok    make --no-print-directory clock-figures
   ok    make --no-print-directory handoff

   setup func slow +0.122064 ns; hold +0.026582 ns (shift, fast), +0.078334 ns at slow
   port skew 0.336 ns of 0.5 (func, clk), 0.026 ns of 0.6 (func, pclk)
   clock slew 72.0 ps; clock latency 3.382 ns at slow
   size 87,519 logic cells (93,004 with buffers), cell area 2,010,949 um2
   IR 0.22% (2.61 mV) on VDD; power 103.35 mW (clock 35.26 mW); wire 7.212 m
   DRC 0, LVS pass, router markers 0
   rules check: trunks 100.000% on Metal4 and Metal5 (1,152 nets), 0 shapes on reserved tracks

Setup and hold at sign-off against route-13's release database of
``cbc34e6`` (signoff-10): setup +0.1221 against +0.1350 ns, hold at fast
+0.0266 against +0.0374 ns, both met. The worst setup path runs from
``u_dtu_tracker.g_line[0].u_line.now[0]_reg`` to line 3's ``judge_next[6]``.
The mutant check of this run is at 98f982e, before the lanes run's
lane-order phase, so it caught 27 of 30 and 17 of 20. runs/signoff.csv holds
this run's ``--record``. The build folder was made at one commit, so this is
the clean run that the pending row ``release-run`` asked for.
