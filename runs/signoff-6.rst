Release run: sign-off of run route-9 (SIGNOFF PASS)
===================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-6`` in a clone
whose build folder started empty, begun at 011a79b and finished at d2e594e
(runs/route-9.rst gives the restart: only the ECO stage and what follows it
ran again). This sign-off is ``signoff run signoff/gfast_fec.toml -j 12
--record`` on route-9's final database, with the files of d2e594e, followed
by the own checks and the hand-off views. runs/signoff.csv is its --record
output.

.. code-block:: text

   SIGNOFF PASS gfast_fec: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

   setup  func slow +0.072718 ns (u_reorder_buffer discard_stage_line[4] to
          cache_valid[14]); shift slow +21.344
   hold   func slow +0.073902 ns, fast +0.048902; shift fast +0.048876
   clocks port skew clk 0.37052 ns of 0.5 (0 of 145 over), pclk 0.0226;
          clock slew 78.3 ps, latency 3.340 ns at slow
   size   86,308 logic cells (at most 93,000), 91,773 with buffers
   ir 0.34% (4.111 mV); power 102.64 mW; utilisation 65.6%;
   wire 7.270 m, 893,482 vias; drc, lvs, routing, antenna, parasitics,
   electrical, equiv, gatesim, rtl, mutants (96.7%, control 90.0%),
   coverage, goals (delivered 1,600.9 Mb/s, die 5,717,174.4 um2) pass

Own checks: scan-sim, xprop-sim, rules-check, current-density,
clock-figures and handoff all ``ok`` (build log of this run). The hand-off
views were built in build/handoff of the clone and are not committed.

``signoff run --release`` was not run: signoff/pending still holds the
project's own row ``waiting-room`` (no room behind a gap at four lines with
D = 13 to 16), and the release's run was not started in the time left.
