Sign-off of run route-8 (old netlist, open-net and ECO fixes)
=============================================================

The sign-off step of ``make signoff SIGNOFF_ARGS=--record
HANDOFF_RUN=signoff-5`` (run route-8, files of 46f6ad5):
``signoff run signoff/gfast_fec.toml -j 12 --record``, then the own checks
and the hand-off views.

.. code-block:: text

   SIGNOFF FAIL gfast_fec (not signed off): 24 passed; failed: routing, lvs,
   parasitics, slack; open: size; not applicable: frozen, rebuilt, levels,
   faults, record

   FAIL  parasitics   3 of 4    pending/*: nothing fails under the pending row
   FAIL  slack       42 of 43   gfast_fec:parasitics (and :slack, :routing,
   FAIL  routing      6 of 7    :lvs): remove the row
   FAIL  lvs         12 of 13
   OPEN  size                   103,500 cells against 93,000 (signoff/pending)

Every design item passes. The four failures are the rule that a pending row
under which nothing fails must be removed: 46f6ad5 still listed the open nets
and the slack of run signoff-4, and this run fixed them. The rows were
removed in 011a79b. Sign-off's figures:

.. code-block:: text

   setup  func slow +0.090973 ns (record_open[4] to g_line[3].judge_next[7]);
          typ +1.982, fast +2.910; shift slow +20.776
   hold   func slow +0.097094 ns, typ +0.074042, fast +0.033206;
          shift fast +0.033199
   parasitics: 0 of 128,161 loaded nets without; routing: 0 of 128,175
   signal nets open, 0 violations, 0 shorts; lvs: 0 opens, 0 shorts,
   320,197 instances and 128,305 nets compared; drc 3 of 3; antenna; electrical 19 of 19; clocks 16 of 16
   (slew 110.2 ps, latency 3.477 ns at slow); ir 0.21% (2.565 mV);
   power 101.95 mW; equiv, gatesim 24 of 24, rtl; mutants 96.7%,
   control 90.0%; goals: delivered 1,600.9 Mb/s, die 5,717,174.4 um2;
   utilisation 66.2%, wire 7.647 m, 971,336 vias

Own checks: scan-sim RESULT PASS, xprop-sim RESULT PASS, rules-check PASS
(rule a: 1,083 trunks, 100.000% on Metal4 and Metal5, 0 off-layer pieces),
current-density PASS, clock-figures written, handoff: every view built and
its checks passed.

This database would be signed off but for its size (103,500 synthesized cells
against 93,000). The next build, with the synthesis of 011a79b, is the
release run signoff-6.
