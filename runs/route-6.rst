Repair on the global routes, and closure rounds that route only what changed
===========================================================================

This run built 9c271b4 (RTL cbc34e6) with `make gds` at 8 threads in a
build folder of its own. It is the first build with repair on the parasitics
of the global routes, slews held to 40% of the kit's limit before routing
(run route-5 gives the cause), and closure rounds that route only the nets
they change, with every other net held as fixed wiring
(``flow/stages/held_route.py``, shared with the trunk stage).

.. code-block:: text

   synth: 228 s   global_place: 64 s   place: 1026 s   cts: 258 s
   global_route: 409 s   route: 1929 s   extract: 49 s   (0 violations)
   closure1: 336 s + 826 s   closure2: 363 s + 592 s

Slack at slow and hold at fast, each stage on its own parasitics (routed
figures on the flow's extraction, scaled as sign-off scales it):

.. list-table::
   :header-rows: 1

   * - Stage
     - route-5 (flow of 8fb5ce3)
     - route-6
   * - placement
     - -0.106
     - -0.034
   * - after the tree
     - -0.044
     - -0.050
   * - global route, before / after its repair
     - -0.960 / (none)
     - -0.699 / -0.027
   * - routed, WNS / TNS
     - -2.167 / -160.389
     - -0.927 / -45.490
   * - routed, hold slow / fast
     - -0.316 / -0.156
     - -0.136 / -0.067
   * - closure round 1, WNS / TNS, hold fast
     - -0.557 / -2.133, 0.045 (run route-3, 11,398 s)
     - -0.306 / -0.665, 0.008 (1,162 s)
   * - closure round 2
     - (not run)
     - +0.075 / 0.000, 0.044 (955 s)

The routed start is now tracker line 3's ``judge_next`` and line 0's
``record_due`` at -0.93 to -0.88 ns, where run route-5 started from the
register file's DERIVE step at -2.167 ns.

Closure rounds
--------------

Round 1 gave six far registers their own clock leaf buffer, sized up 133
cells, swapped 51 pin pairs and added 46 hold buffers, so 1,086 nets changed.
The router then took them in these calls, each in an OpenROAD process of its
own with all 127,000 other nets held:

.. code-block:: text

   pass 1, changed signal nets  1082   Metal1-Metal5   298 markers   209 s
   pass 1, changed trunks          4   Metal4-Metal5    12 markers    98 s
   pass 2, nets in markers       300   Metal1-Metal5     0 markers   126 s
   antenna check 1: 18 nets, 27 diodes                               177 s
   antenna pass, 21 nets                               0 markers      92 s
   antenna check 2: 0 violations                                      10 s
   fill, legality (pass), save, extraction                           113 s

The markers of pass 1 are shorts on Metal2 between changed nets and held
nets under the new or moved cells; pass 2 routes both again. The first
attempt of this round stopped in its antenna step, because the repair had
also touched the wires or guides of three nets without diodes
(``memory_address[1]`` of lane 0, ``ram_a_din[12]`` of line 3 and line 0's
``ev_good``). Those nets are now routed again with the diode nets, and the
first pass stops after 5 iterations instead of 20 (on run route-5's database
iterations 5 to 20 took 564 markers to 523 in 13 minutes).

Round 2 rebuffered where round 1 could not (one buffer removed, three
inserted, 12 cells sized up, 10 pin swaps, 4 hold buffers) and changed 70
nets. It ended with setup met by 0.075 ns at slow (TNS 0) and hold by 0.044
ns at fast and 0.089 ns at slow.

Round 3 found setup, hold and the load limits met at its start (slew limit
slack 0.65 of the limit) and passed the database on, through the antenna
check, fill and extraction of the held routing (137 s + 143 s).

Trunk stage
-----------

The trunk stage routed all 1,083 trunks again on Metal4 and Metal5 with
every other net held:

.. code-block:: text

   pass 1 trunks  1083 nets  Metal4-Metal5  332 markers  411 s
   pass 2 signal   170 nets  Metal1-Metal5    0 markers  180 s
   pass 2 trunks     5 nets  Metal4-Metal5    4 markers  124 s
   pass 3 signal     2 nets                   0 markers   79 s
   pass 3 trunks     3 nets                   2 markers  114 s
   pass 4 signal     1 net                    0 markers  113 s
   pass 4 trunks     1 net                    2 markers  109 s
   trunks: failed: trunks: 2 router markers left

The net left is ``g_line[1].u_dint_line.clk``, from line 1's clock gate to
the root buffer of its tree 5 um away. Its two via stacks from Metal4 down
to the pins leave a Metal4 spacing marker against the trunk itself and a
neighbouring signal net (``net30623``), whatever the router does on Metal4
and Metal5 alone. The stage now routes such a trunk once more with every
layer open (``flow/stages/trunk_fallback.py``), then repairs antennas, fills
and extracts as before. On this run the fallback was added after the stage
had stopped, and it was run by hand on the stage's work folder (a first
try of 103 s stopped on an antenna violation that it did not yet repair,
then 1,062 s); the final stage and the GDS
were then run by their recipes, outside `make`.

.. code-block:: text

   fallback: nets 2 (g_line\[1\].u_dint_line.clk net30623) layers Metal1-Metal5
             markers 0, held nets changed 0
   antenna check 1: 1 violation, 1 diode; reroute 1 net, 0 markers
   antenna check 2: 0 violations; legality pass

Final database
--------------

.. code-block:: text

   final_timing.rpt (flow extraction, scaled as sign-off scales it)
   setup_wns_slow 0.075   setup_tns_slow 0.000   setup_wns_fast 2.844
   hold_wns_slow  0.097   hold_wns_fast  0.033   hold_tns_fast  0.000

   rules check (scripts/check_manufacturing.py)
   rule a: trunk_nets 1083, on_trunk_layers_pct 99.997,
           off_layer_length_Metal2_um 6.6 (all on g_line\[1\].u_dint_line.clk)
   rule b: sides_closer_than_one_site 0
   rule c: shapes_on_reserved_tracks 0, shapes_within_spacing_of_reserved_tracks 0
   TopMetal2: 0 shapes
   result: FAIL 1 (6 clock trunk pieces off Metal4/Metal5)

RAM clock lead on the final paths (``scripts/ram_lead.tcl``, ns; the
specification derives the allowed range from the same report):

.. code-block:: text

   macro                        lead slow  lead fast  hold in, fast  hold out, fast
   lane 0 codeword RAM            0.636      0.305       0.064          1.255
   line 1 deinterleave RAM        1.201      0.486       0.275          1.970
   reorder bank 0                 0.760      0.290       0.081          2.152

Sign-off of this database and the ECO that followed are in run signoff-3:
closure-round cells stood on held Metal1 wires, which the held routing now
finds and routes again (49 nets on the final database).
