Run of the RTL of 3357aef (the pool mend)
=========================================

``make gds FLOW_THREADS=12`` in a worktree whose build folder started
empty, from 00:44 UTC on 2026-12-26, with the RTL, flow and constraints
that commit 3357aef and d142b63 hold (the worktree's commits were
content-identical and were squashed into those two). A first start nine
minutes earlier, at a critical threshold of 64 cycles, was stopped in
placement when the threshold was raised to 128; its placement process was
stopped too before it wrote anything, and every stage from synthesis on
was run again.

Synthesis gave 87,106 logic cells (1,516,822 um2; route-16: 87,651), and the
starting utilization on the outline fixed at ``cbc34e6`` is 0.5227, within
the floorplan check's 0.515 to 0.525. ``make early floorplan-check
place-check`` passed on the placed database.

.. code-block:: text

                          route-16           route-17
   placement              -0.121 / -0.396    -0.076 / -0.225
   tree                   -0.010 / -0.012    -0.025 / -0.064
   global route, before   -0.740 / -83.541   -0.954 / -77.339
   global route, after    +0.005 / 0         +0.004 / 0
   overflow               0                  0

Global route used Metal2 at 52.4% and Metal3 at 53.6% with 9.62 m of wire.
Five clock trunk nets were on Metal3 after global route, which the trunk
stage takes up. Stage times at 12 threads, with a bench and model run
beside them until about 02:00: synth 282 s, global_place 127 s, place
1,474 s, cts 445 s, global_route 638 s, route 2,566 s.

The router left no marker (``route_drc.rpt`` empty). Closure round 1
repaired 840 nets on its estimates and routed them with every other net
held; two passes cleared 214 markers, and 26 antenna diodes followed:

.. code-block:: text

                          route-16                              route-17
   router output          -0.493 / -4.961, hold -0.050 fast     -0.456 / -6.072, hold -0.091 fast
   closure round 1        +0.071 / 0, +0.012                    +0.111 / 0, +0.027
   closure round 2        +0.071 / 0, +0.012                    +0.111 / 0, +0.027 (no net to repair)
   closure round 3        +0.071 / 0, +0.012                    +0.111 / 0, +0.027

Stage times: route 2,566 s, extract 86 s, closure1 518 + 1,689 s,
closure2 276 + 355 s, closure3 358 + 448 s.

The trunk stage's first pass routed the 1,061 clock trunks on Metal4 and
Metal5 with 207 markers; rerouting 109 signal nets cleared all but two on
one trunk, which three more passes kept. The fallback then took away the
136 held signal nets within 20 um of the markers, routed the trunk on
Metal4 and Metal5 with no marker and then those nets with none. No antenna
diode was needed. On the extraction it gave setup +0.096 ns and hold
+0.027 ns at fast (2,879 s):

.. code-block:: text

   trunks pass 1 trunks nets 1061 layers Metal4-Metal5 markers 207 held_nets 109888 held_nets_changed 0 unrouted 0
   trunks pass 2 signal nets 109 layers Metal1-Metal5 markers 0 held_nets 110840 held_nets_changed 0 unrouted 0
   trunks pass 2 trunks nets 2 layers Metal4-Metal5 markers 2 held_nets 110947 held_nets_changed 0 unrouted 0
   trunks pass 4 trunks nets 1 layers Metal4-Metal5 markers 2 held_nets 110948 held_nets_changed 0 unrouted 0
   fallback at 20 um: the trunk alone (110,812 held), then 136 nets (110,813 held), no marker
   after, extracted: setup_wns_slow 0.096 hold_wns_slow 0.133 hold_wns_fast 0.027

The ECO stage moved three port registers to the net one level up their
clock leaves (``u_apb_reset_to_core.stage2_reg``, ``_154226_``,
``u_core_reset.stage2_reg``; both first stages had no room above their
leaves) and repaired hold on the extraction from +0.027 to +0.041 ns at
fast, with setup unchanged at +0.096 ns, which changed 37 nets. Their
routing kept one marker from pass 2 to pass 3, not against a supply rail,
and pass 4 cleared it by routing its two held neighbours again, so the new
move of cells on rail markers was not called. The extraction after routing
read setup +0.096 ns and hold +0.027 ns at fast (eco 522 s, routing 936 s):

.. code-block:: text

   changed pass 1 signal nets 37 layers Metal1-Metal5 markers 5
   changed pass 1 trunks nets 3 layers Metal4-Metal5 markers 0
   changed pass 2 signal nets 5 layers Metal1-Metal5 markers 1
   changed pass 3 signal nets 1 layers Metal1-Metal5 markers 1
   changed pass 4 signal nets 1 layers Metal1-Metal5 markers 0 released 2
   after, extracted: setup_wns_slow 0.096 hold_wns_slow 0.133 hold_wns_fast 0.027

The reserved-track stage found no signal net on a block obstruction, and
the final stage's timing on the flow's extraction is setup +0.096 ns at
slow and hold +0.027 ns at fast (reserved 39 + 257 s, final 91 s, GDS
19 s). The run ended at 04:38 UTC, 3 h 54 min after its start. The layout
picture (``doc/layout.png``) is this run's ``final.def``.

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-12`` followed in the
same folder from 04:38 UTC. The scan shift and four-state reset
simulations and the rules check passed beside the signoff command. The
clock figures also ran beside it, before sign-off had written its
parasitics, so they must run again after it; the ``signoff`` target now
runs them after the signoff command. The signoff command ended at 05:35 UTC with SIGNOFF PASS: 29 checks passed
(frozen, rebuilt, levels, faults and record not applicable), setup
+0.0958 ns at slow and hold +0.0268 ns at fast (+0.1326 ns at slow) in both
modes, IR drop 0.19% (2.30 mV), 0 DRC markers, LVS clean, 87,104 logic
cells, 110,679 placed, cell area 1,999,050 um2, 103.2 mW. Its figures are in
``runs/signoff.csv``. Current density and the hand-off views then passed
(``make signoff`` ended with every step ok at 05:42 UTC). The clock
figures, which had run beside the signoff command, were run again by hand
after it on its parasitics: 15,225 ``clk`` registers, insertion 3.449 ns
mean at slow (3.203 to 4.071 ns). The rules check gave 100.000% of the
1,061 trunks on Metal4 and Metal5. The integration notes were not renewed
from this database.
