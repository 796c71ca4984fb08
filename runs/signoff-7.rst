Release run: one make signoff of 821c5b0 (SIGNOFF PASS)
========================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-7`` at 8 flow
threads, in a clone of 821c5b0 whose build folder started empty, from
12:31 to 15:01 UTC on 2026-12-23 without a stop or a restart. It built the
flow from synthesis to GDS (flow run route-10), ran ``signoff run
signoff/gfast_fec.toml -j 12 --record``, the own checks and the hand-off
views. Unlike run signoff-6, which was built across two commits, every
result of this run comes from one commit.

Stage times (this machine ran about 1.3 times faster than during route-9):

.. code-block:: text

   synth 117 s, place 892 s, cts 185 s, global_route 342 s, route 1556 s,
   extract 43 s, closure1 283 + 1075 s, closure2 302 + 311 s,
   closure3 106 + 140 s, trunks 932 s, eco 282 + 508 s, final 62 s,
   gds 11 s (flow 7,186 s); sign-off 1,232 s; own checks and views 29 min

On the same machine, the flow repeated run route-9 exactly: ``synth.v``, ``scan.v`` and every
database from global placement to ``final.odb`` and ``final.def`` have the
same digests as route-9's. Only the GDS differs, in its time stamp. So the
figures by stage are those of runs/route-9.rst, and the sign-off figures
equal run signoff-6's (runs/signoff.csv, which ``--record`` wrote again
unchanged; only the RTL simulation time differs).

.. code-block:: text

   SIGNOFF PASS gfast_fec: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

   setup  func slow +0.072718 ns; hold fast +0.048876 ns (shift)
   clocks port skew clk 0.37052 ns of 0.5; clock slew 78.3 ps
   size   86,308 logic cells (at most 93,000), 91,773 with buffers
   ir 0.34% (4.111 mV); power 102.64 mW; wire 7.270 m;
   goals: delivered 1,600.9 Mb/s, die 5,717,174.4 um2

Own checks, from the run's build log:

.. code-block:: text

   ok    make --no-print-directory scan-sim
   ok    make --no-print-directory xprop-sim
   ok    make --no-print-directory rules-check
   ok    make --no-print-directory current-density
   ok    make --no-print-directory clock-figures
   ok    make --no-print-directory handoff

Rules check on the final database (excerpt of ``rules/manufacturing.rpt`` in
the hand-off folder):

.. code-block:: text

   trunk_nets 1202
   unrouted_trunk_nets 0
   on_trunk_layers_pct 100.000
   off_layer_pieces 0
   off_layer_patches 0
   == result
   PASS

Hand-off views, all built in build/handoff of the clone and not committed:
the GDS that sign-off judged, the abstract (its check passes: 234 pins,
1,125 reserved Metal5 tracks open, nothing on TopMetal2), Liberty at slow,
typical and fast (one session each, each check PASS against the port
budgets), the final and LVS netlists, SPEF at slow and fast, SDC for
``func`` and ``shift`` at each corner with this run's clock arrivals, and the
rules script with its report. Apart from the run name in the SDC headers and
the date in the SPEF headers, every view has the same digest as signoff-6's.

``signoff run --release`` was not run: signoff/pending still holds the
project's row ``waiting-room`` (no room for a good DTU behind a gap at four
lines with D = 13 to 16, N = 255).
