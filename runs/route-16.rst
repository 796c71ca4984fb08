Run of the RTL of 506759f, stopped in the ECO stage
===================================================

``make gds FLOW_THREADS=12`` in a clone of 506759f whose build folder started
empty, from 12:12 UTC on 2026-12-25, meant as the release run of the pool
mend: ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-12`` was to
follow in the same folder at 4fd66dd, whose RTL, flow and constraints are
those of 506759f. A first start at 66ef4f9 was stopped in the clock tree
stage when its critical set was found to take a wrapped slack (mended in
506759f), and the folder was emptied. The run ended in the ECO stage's
routing with one router marker left, so there is no final database, GDS
or sign-off run of this RTL.

Synthesis gave 93,162 cells with the 8 SRAMs and ABC's 5,503 buffers, so
87,651 logic cells (route-15: 87,521), and the starting utilization on the
outline fixed at ``cbc34e6`` is 0.5241 (route-15: 0.5239), within the
floorplan check's 0.515 to 0.525. The mend replaces the lanes' round robin
by one line order and adds a critical set, at no cost in area.

.. code-block:: text

                          route-15           route-16
   placement              +0.001 / 0         -0.121 / -0.396
   tree                   -0.013 / -0.016    -0.010 / -0.012
   global route, before   -0.857 / -68.908   -0.740 / -83.541
   global route, after    +0.070 / 0         +0.005 / 0
   overflow               0                  0

Global route used Metal2 at 53.0% and Metal3 at 53.9% with 9.72 m of wire.
Four clock trunk nets were on Metal3 after global route, which the trunk
stage takes up. Stage times at 12 threads: synth 295 s, global_place 58 s,
place 1,456 s, cts 336 s, global_route 659 s.

The router left no marker (``route_drc.rpt`` empty). Closure round 1 met
setup and hold on the extraction, and rounds 2 and 3 found nothing to
repair:

.. code-block:: text

                          route-15                              route-16
   router output          -0.497 / -2.815, hold -0.055 fast     -0.493 / -4.961, hold -0.050 fast
   closure round 1        +0.152 / 0, +0.041                    +0.071 / 0, +0.012
   closure round 2        +0.152 / 0, +0.041                    +0.071 / 0, +0.012 (no net to repair)
   closure round 3        +0.152 / 0, +0.041                    +0.071 / 0, +0.012

Stage times: route 2,773 s, extract 100 s, closure1 564 + 2,366 s,
closure2 217 + 275 s, closure3 183 + 226 s.

The trunk stage's first pass routed the 1,161 clock trunks on Metal4 and
Metal5 with 246 markers, and rerouting 123 signal nets cleared them. Three
antenna diodes followed, and the fallback was not needed. On the
extraction it gave setup +0.075 ns and hold +0.023 ns at fast (2,167 s):

.. code-block:: text

   trunks pass 1 trunks nets 1161 layers Metal4-Metal5 markers 246 held_nets 110743 held_nets_changed 0 unrouted 0
   trunks pass 2 signal nets 123 layers Metal1-Metal5 markers 0 held_nets 111781 held_nets_changed 0 unrouted 0
   antenna check 3 violations 0 diodes 0 nets 0 other_nets_changed 0

The ECO stage moved one port register (``u_apb_reset_to_core.stage2_reg``)
to another leaf of the tree and repaired hold on the extraction, from
+0.023 to +0.057 ns at fast with setup unchanged at +0.075 ns (36
endpoints, RSZ-0064: not every one within the margin), which changed 75
nets. Its routing of those nets left a marker that four passes did not
clear:

.. code-block:: text

   changed pass 1 signal nets 76 layers Metal1-Metal5 markers 9
   changed pass 1 trunks nets 2 layers Metal4-Metal5 markers 2
   changed pass 2 signal nets 10 layers Metal1-Metal5 markers 3
   changed pass 3 signal nets 3 layers Metal1-Metal5 markers 1 released 6
   changed pass 4 signal nets 1 layers Metal1-Metal5 markers 1 released 6
   failures: changed: 1 router markers left

   violation type: Short
     srcs: net:VSS net:net30638
     bbox = (1491.1600, 1340.9800) - (1491.4200, 1341.1400) on Layer Metal1

``net30638`` is the ECO's own: it joins the new delay cell ``hold30646``
(``sg13g2_dlygate4sd3_1``, at (1486.08, 1338.12), MX) to the D pin of
``g_line[1].u_dint_line.taken_seen[4]_reg``, and the short lies on the VSS
rail at the top of that row, beside ``_093797_`` (``sg13g2_nand4_1`` at
(1490.88, 1338.12)). Each pass routed the net again, and passes 3 and 4
also released six nets around it, with the same result. Moving the new cell
to another site was not tried. A rerun of the ECO and the stages
after it, and the sign-off run, take about 1 h 40 min, more than the
session had left, so the run stops here. The best routed database of
506759f is the trunk stage's (``trunks.odb``, setup +0.075 ns and hold
+0.023 ns at fast on the flow's extraction, 0 markers), which has not been
signed off.

What was checked on this run besides: the floorplan check and the
placement checks on its placed database (starting utilization 0.5241, all
pass), and ``signoff run --early`` on it (constrained and sdc pass).

