Clean run of release 1.1, stopped at closure round 2
====================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-11`` at 8 flow
threads, in a clone of 99289fc whose build folder started empty, from 18:16
UTC on 2026-12-24, on a machine of the same kind as route-13's. It was to be
the one clean run of release 1.1 (``release-run``). It was stopped at 21:30,
in closure round 2's detailed route, because the RTL changed (four mends in
the tracker, the configuration-derived values, the read-out's lane rule and
the egress), so the release database will come from a run of the new RTL.

The run repeated route-12, not route-13, to the last digit at every stage it
reached. So the detailed placement of one netlist with the same settings
gave route-12's result in two runs and route-11's in two others.

.. code-block:: text

                          route-12 / route-14       route-13
   placement              -0.132 / -0.428           -0.132 / -0.428
   tree                   +0.005 / 0                +0.005 / 0
   global route, before   -0.991 / -51.400          -0.735 / -51.626
   global route, after    -0.128 / -0.411           -0.080 / -0.237
   router output          -0.648 / -14.833          -0.810 / -18.637
   closure round 1        -0.120 / -0.250, +0.019   -0.003 / -0.003, +0.012

Each stage took 1.6 to 2.2 times as long as in route-13 on this machine
(setup slack / total, then hold at fast, in ns):

.. code-block:: text

   stage        route-13   route-14
   synth          161 s      367 s
   place          925 s    1,630 s
   cts            208 s      367 s
   global_route   536 s      659 s
   route        2,220 s    4,490 s
   closure1     390 + 1,123 s   680 + 1,888 s
   closure2     395 s      784 s

At that pace a whole ``make signoff`` takes about 6 h 30 min, against 3 h
30 min for route-13. Nothing after closure round 2's repair was run, and the
run has no sign-off.
