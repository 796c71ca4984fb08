Release run: sign-off of run route-7
====================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-4`` built the flow
(run route-7), ran ``signoff run signoff/gfast_fec.toml -j 12 --record``
(1,728 s, the kit's extra DRC rules left out as a release leaves them out),
the own checks and the hand-off views, in a clone of the repository whose
build folder started empty. The clone started at 7d5b1ec and was
fast-forwarded to 854fb98, a292105 and 9aa28c7 when the flow stopped or was
stopped (runs/route-7.rst); the sign-off run and everything after the trunk
stage used the files of 9aa28c7. ``signoff run --release`` was not run,
because the pending list is not empty.

.. code-block:: text

   SIGNOFF FAIL gfast_fec (not signed off): 24 passed; failed: routing, lvs,
   parasitics, slack; open: size; not applicable: frozen, rebuilt, levels,
   faults, record

   FAIL  slack        35 of 42   setup/func/slow -0.001368 ns (now[2] to
                                 g_line[3].judge_next[7], 1 endpoint);
                                 hold/func/slow -0.18729 ns at g_line[3]'s RAM
                                 A_DIN[12] (2 endpoints; typ -0.0867, fast -0.0447;
                                 shift mode alike)
   FAIL  parasitics    0 of 3    2 of 128,205 loaded nets have no parasitics:
                                 g_line\[3\].ram_a_din\[12\],
                                 u_dtu_tracker.g_line\[0\].u_line.ev_good
   FAIL  routing       5 of 6    opens: the same 2 nets
   FAIL  lvs          11 of 12   opens: the same 2 nets (4 and 5 pieces)
   OPEN  size                    103,500 cells against 93,000 (signoff/pending)
   PASS  drc 3 of 3, antenna, electrical 19 of 19, clocks 16 of 16 (slew
         110.2 ps), ir 0.21% (2.565 mV), equiv, gatesim 24 of 24, power
         101.96 mW, coverage, mutants (96.7%, control 90.0%), grid, crossings,
         placement, structure, sdc, exceptions, constrained, corners, rtl,
         goals (delivered 1,600.9 Mb/s, die 5,717,174.4 um2)

Every failure but the 1.4 ps of setup comes from the two nets without wire:
a hold path through a net with no wire reads short. runs/route-7.rst gives
the cause (repair that undoes a move leaves a net's pins as they were and its
wire gone, and the closure rounds and the ECO listed only nets whose pins
changed) and the fix after this run, which on this run's trunk-stage database
left no net without wire and gave hold +0.094 ns slow and +0.044 ns fast,
with setup still -0.0014 ns.

Own checks (``make signoff``):

.. code-block:: text

   ok    scan-sim          RESULT PASS (every chain, build/checks/scan/scan_shift.rpt)
   ok    xprop-sim         pass
   ok    rules-check       rule a on_trunk_layers_pct 100.000, off_layer_length_um 0.0
                           rule b sides_closer_than_one_site 0
                           rule c shapes_on_reserved_tracks 0; result PASS
   ok    current-density   RESULT PASS
   ok    clock-figures     build/checks/clock_slow.rpt, clock_fast.rpt
   ok    handoff           every view built, abstract and Liberty checks pass

Hand-off views (``build/handoff``, not committed):

.. code-block:: text

   gfast_fec.gds              routed block merged with the kit's cells and SRAMs,
                              the GDS that sign-off judged
   gfast_fec.lef              abstract, reserved Metal5 tracks open; abstract check PASS
                              (Metal5 1,125 open windows, nothing outside)
   lib/*.lib                  slow, typ, fast, one session each; checked against
                              the port budgets, PASS at each corner
   netlist/gfast_fec.v        final Verilog without fill and tap cells
   netlist/gfast_fec_lvs.v    the netlist that LVS used
   spef/                      slow and fast, as sign-off extracted them
   sdc/                       func and shift at each corner, standing alone,
                              clock arrivals of run signoff-4 as numbers
   rules/                     the rules script, its settings and its report (PASS)

The views are of a database that fails sign-off; the two open nets are in the
GDS, the netlist and the SPEF.
