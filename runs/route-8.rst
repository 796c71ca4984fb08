Build of the old netlist with the open-net and ECO fixes
========================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-5`` at 8 flow
threads, in a clone of the repository whose build folder started empty,
started at 814c6ed on 2026-12-23 at 06:05 UTC and ran without a stop. At
06:47, while the route stage ran, the clone was fast-forwarded to 46f6ad5,
which changes only ``flow/stages/hold_eco.tcl`` (the ECO sizes cells and no
longer swaps pins) and the specification; the ECO stage is the first to read
that file, so every stage ran with the files of 46f6ad5. The netlist is the
area script's (RTL cbc34e6, 103,500 cells), the last build before synthesis
changed in 011a79b.

Synthesis to routing are those of runs route-6 and route-7: ``route.odb`` is
byte for byte route-7's (``cmp``). Stage times:

.. code-block:: text

   synth 250 s, place 1187 s, cts 279 s, global_route 495 s, route 2167 s,
   extract 57 s, closure1 410 + 1045 s, closure2 394 + 396 s,
   closure3 129 + 191 s, trunks 1782 s, eco 112 + 167 s, final 69 s, gds 11 s

Slack at slow on each stage's extraction (``after, extracted`` lines of the
held routing; hold at slow / fast):

.. code-block:: text

   router output     setup -0.927 ns   hold -0.136 / -0.067 ns
   closure round 1   setup -0.314 ns   hold  0.087 /  0.008 ns
   closure round 2   setup +0.090 ns   hold  0.089 /  0.044 ns
   closure round 3   passed on unchanged (setup +0.0898, hold 0.0438 ns)
   trunk stage       setup +0.091 ns   hold  0.097 /  0.033 ns
   ECO               passed on unchanged (setup +0.0910, hold 0.0332 ns)

Open nets: round 2's repair left 73 nets without wire for 70 whose pins had
changed; the three others are nets whose wire a repair took away and whose
pins it left as they were. From 66fae7f the round routes them too (route-7
left two of them open until sign-off). Every held routing ended with
``nets without wire at the end 0``.

Trunk stage: 1,083 trunks, 332 markers in the first pass, 2 left after four
passes; the fallback routed ``g_line[1].u_dint_line.clk`` on Metal4 and
Metal5 with ``net30623`` taken away, then that net, both with 0 markers.

Sign-off of this database is run signoff-5.
