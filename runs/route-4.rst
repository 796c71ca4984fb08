Rebuild from the committed files on a new machine
=================================================

The build cache of the earlier runs did not come with this machine, so
`make gds` rebuilt the block from the committed files at 16ac535 (RTL
cbc34e6, 8 threads, build folder of its own). The stages of the flow had not
changed since run route-3, so this run is also a check that the flow repeats
exactly on another machine at a fixed thread count.

.. code-block:: text

   synth: 459 s   synth_odb: 13 s   floorplan: 8 s   scan: 5 s   pdn: 10 s
   global_place: 100 s   stitch: 4 s   place: 512 s   cts: 484 s
   global_route: 316 s   route: 4971 s   extract: 98 s   (0 violations)

Figures against runs place-6 and route-3 (same flow stages, other machine):

.. code-block:: text

   stage          figure           this run    place-6 / route-3
   place          setup_wns_slow    -0.106      -0.106
   cts            setup_wns_slow    -0.044      -0.044
   global_route   setup_wns_slow    -0.960      -0.960
   global_route   setup_tns_slow   -75.939     -75.939
   global_route   hold_wns_fast     -0.080      -0.080
   global_route   overflow           0           0
   route          setup_wns_slow    -2.167      -2.167
   route          setup_tns_slow  -160.389    -160.389
   route          hold_wns_slow     -0.316      -0.316
   route          hold_wns_fast     -0.156      -0.156
   route          hold_tns_fast     -9.830      -9.830

The routed figures are those that the first closure round reads before its
repair, on the flow's extraction scaled as sign-off scales it
(`logs/closure1.log`). The router ended with 0 violations, and
`check_antennas` on the routed wires names 13 nets, which the closure
rounds repair.

The worst endpoints read the same as well: at placement
`u_reorder_buffer.command_data[14]_reg` (-0.106 ns), after the tree tracker
line 3's `judge_next[5]` (-0.044 ns), at global route the register file's
`derive_value[7]` (-0.960 ns) and `rsp_rdata[8]` (-0.780 ns). Three clock
trunk nets keep Metal3 pieces after the trunk pass of the route stage
(`reports/global_route.rpt`); the trunk stage after the closure rounds is
the flow's answer to them.

The first closure round started on this database at 16:17 UTC and was
running when this record was written; its result, and the later rounds,
are not in this record.

Time budget
-----------

From the RTL to the routed database the flow takes about two hours at 8
threads (1,911 s to global route here, 4,751 s of routing in run route-3).
The first closure round of run route-3 took 11,398 s, and a full sign-off
run takes two and a half to three hours. The chain from the RTL to a
sign-off verdict is therefore longer than one working session on this
machine, and it resumes by stage from the build cache, which a new machine
does not bring. The router passes of the closure rounds (a pass over all nets
for each reroute and each antenna round) are most of a round's time; the
trunk stage's way of routing only the changed nets with every other net held
would cut them, and the rounds do not use it yet.
