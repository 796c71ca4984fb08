Mended RTL to global route
==========================

``make place``, ``floorplan-check``, ``place-check``, ``global_route`` and
``early`` at 8 flow threads in a clone of 768213e (RTL of ``5f65b88``, the
four mends and the DINT_DELAY reset value 34,314), build folder empty, from
21:33 UTC on 2026-12-24. It judges whether the changed RTL still fits the
outline fixed at ``cbc34e6`` and reaches global route as route-12 and
route-13 did. Nothing after global route was run.

Synthesis gave 86,338 cells (86,310 for ``cbc34e6`` in route-14) and
1,502,285 um2 of cells, so the starting utilization is 0.5203 on the same
die, inside the floorplan check's 0.5185 to 0.5215. The 316 registers that
moved from the gated line and lane clocks to ``clk`` changed the tree's
figures only a little.

.. code-block:: text

                          route-12           route-13           place-7
   placement              -0.132 / -0.428    -0.132 / -0.428    -0.138 / -0.198
   tree                   +0.005 / 0         +0.005 / 0         -0.015 / -0.017
   global route, before   -0.991 / -51.400   -0.735 / -51.626   -0.748 / -76.326
   global route, after    -0.128 / -0.411    -0.080 / -0.237    -0.097 / -0.262
   overflow               0                  0                  0

The worst path after global route's repair ends at
``u_dtu_tracker.g_line[0].u_line.record_owed[29]_reg`` (-0.097 ns). Global
route used 32.0% of the resources (Metal2 52.0%, Metal3 53.1%) with 9.55 m
of wire. The floorplan check passed (placed utilization 0.5853, 105,005
cells), the place checks passed, and ``signoff run --early`` on the placed
database passed lock, exceptions, constrained and sdc (71,992 timed
endpoints, 316 excepted). Stage times: synth 340 s, place 1,310 s, cts
360 s, global_route 691 s.
