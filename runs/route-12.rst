Release 1.1 attempt at the outline of cbc34e6 (trunk rule missed)
=================================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-8`` at 8 flow
threads, in a clone of f349d9b whose build folder started empty, from 21:49
UTC on 2026-12-23. The flow is run route-12 and its sign-off run signoff-8.
The trunk stage failed at 00:22 (below). The clone was fast-forwarded to
d33b543, whose only flow change is the trunk fallback, and ``make signoff``
started again in the same folder. It reran the trunk stage and everything
after it and reused the stages before, whose inputs had not changed. So
the database comes from two commits and is not a release build.

.. code-block:: text

   f349d9b  synth 179 s, global_place 64 s, place 1039 s, cts 268 s,
            global_route 453 s, route 2210 s, extract 52 s,
            closure1 401 + 1050 s, closure2 378 + 649 s,
            closure3 345 + 681 s, trunks (failed in the fallback)
   d33b543  trunks 1874 s (fallback included), eco 292 + 367 s, final 60 s,
            gds 12 s, sign-off 1,590 s at -j 12

Timing by stage at slow with OCV (setup WNS / TNS in ns; hold at fast):

.. code-block:: text

                          route-10 (release 1.0)    route-12
   placement              -0.246 / -2.668           -0.132 / -0.428
   tree                   -0.030 / -0.084           +0.005 / 0
   global route, before   -1.083                    -0.991 / -51.400
   global route, after    -0.140 / -0.202           -0.128 / -0.411
   router output          -0.598 / -14.357          -0.648 / -14.833
   closure round 1        -0.071 / -0.073           -0.120 / -0.250, +0.019
   closure round 2        +0.073 / 0                +0.011 / 0, -0.004
   closure round 3        passed on                 +0.033 / 0, +0.058
   ECO, extracted         +0.073                    +0.029 / 0, +0.062

Sign-off passed every check (``SIGNOFF PASS gfast_fec: 29 passed``):

.. code-block:: text

   setup func slow +0.029083 ns; hold +0.055911 ns (shift, fast)
   port skew 0.343 ns of 0.5 (func, clk), 0.4972 ns of 1.2 (shift, clk)
   clock slew 128.6 ps; clock latency 3.418 ns
   size 86,308 logic cells (91,773 with buffers), cell area 1,981,646 um2
   IR 0.19% (2.339 mV); power 100.87 mW (clock 33.64 mW); wire 7.122 m
   die 3,159.36 x 1,973.16 um, 6,233,922.8 um2; utilization 59.9%

The trunk stage's fourth pass left five markers on two trunks, the same
two places in the first pass of the fallback, and three after it:

.. code-block:: text

   trunks pass 4 trunks nets 2 layers Metal4-Metal5 markers 5
   trunks first, signal nets taken away: nets 2 (clknet_1_1_2_clk_regs
     clknet_3_2_1_back_clock) layers Metal4-Metal5 markers 3
   every layer: nets 4 (VSS _051284_ clknet_1_1_2_clk_regs
     clknet_3_2_1_back_clock) ... unrouted 1

At f349d9b the pass on every layer also listed the marker's ``VSS`` and
failed on it as a net without wire (the fault seen first in run route-11).
At d33b543 it routed the three nets without a marker, and the rules check
of the final database then reads:

.. code-block:: text

   trunk_nets 1050
   on_trunk_layers_pct 99.931
   off_layer_pieces 13
   off_layer_length_um 140.9
   clknet_1_1_2_clk_regs Metal1 48.480 um at (1361.680, 1128.460)-(1410.320, 1128.620)
   clknet_1_1_2_clk_regs Metal2 48.300 um at (1361.660, 1080.140)-(1361.860, 1128.640)
   clknet_3_2_1_back_clock Metal3 1.920 um at (1885.340, 1562.720)-(1887.460, 1562.920)
   off_layer_patches 3
   shapes_on_reserved_tracks 0

The own checks of the same ``make signoff`` read: scan-sim, xprop-sim,
current-density, clock-figures and handoff ok, rules-check FAIL (13 trunk
pieces and 3 trunk patches off Metal4 and Metal5). So the rules check fails, and release 1.1 is not signed off (signoff/pending,
``trunk-layers``). Release 1.0 (821c5b0, run signoff-7) stays the released
build. The first marker is a 0.04 um notch of ``clknet_3_2_1_back_clock``
with itself at the input pin of ``clkbuf_4_4_0_back_clock``, at the same
place as in run route-11. The second is ``clknet_1_1_2_clk_regs`` on Metal5
over the top left corner of lane 0's codeword RAM, where it drops to Metal4
onto the RAM's ``VSS`` pin. A trunk stage on a copy of this run's
closure-round database with Metal5 obstructed over every macro during the
trunk passes (6 threads, stopped after its second pass) moved the second
trunk's markers to the RAM's corner, 17 markers against 6, and was not
kept. The report's port-skew figure of 0.497 ns is that of scan shift, whose
limit is 1.2 ns. In the functional mode the ``clk`` port registers spread
by 0.343 ns of 0.5 and the ``pclk`` ones by 0.041 ns of 0.6. The
``--record`` of this run was not copied back, so runs/signoff.csv still
holds release 1.0's figures.

Trunk stage again with the wider fallback (route-12-trunks2)
------------------------------------------------------------

Both trunk markers name no signal net, so the fallback's first step took no
net away. Routed again from route-12's trunk database with both trunks'
wires taken away, the wire of ``clknet_1_1_2_clk_regs`` showed the cause of
the short. The trunk must pass both codeword RAMs to reach lane 1's clock
gate below them, and the Metal4 columns west of lane 0's RAM were taken by
held signal wires of the RAM's pins. It came down Metal4 at x = 1,382.88 um
from a Metal5 track at y = 1,127.70 um into the RAM's pin strip (top edge
1,126.36 um) to reach the next free Metal5 track at y = 1,122.66 um, and so
met the ``VSS`` pin. Taking away every held signal net within a reach of
the markers before the trunks are routed gave:

.. list-table::
   :header-rows: 1

   * - Reach
     - Signal nets taken away
     - Trunk markers
     - Markers after the signal nets
   * - 0 (named nets only)
     - 0
     - 3 (notch, ``VSS`` short)
     - n/a
   * - 3 um
     - 23
     - 2 (``VSS`` short)
     - 0
   * - 8 um
     - 69
     - 2 (short moved to the RAM's ``VDD`` pin)
     - 0
   * - 20 um
     - 233
     - 0
     - 0
   * - 40 um
     - 570
     - 0
     - 0

The fallback now takes away the nets within 20 um, then within 40 um if
markers are left (3438735). The trunk stage of that commit was run on a
copy of route-12's third closure round at 4 threads. Its four passes ended
as before, with 5 markers on the same two trunks, and the fallback then
reported:

.. code-block:: text

   reach 20 um: signal nets taken away 411, 410 of them within the reach
   reach 20 um, trunks first: nets 2 (clknet_1_1_2_clk_regs clknet_3_2_1_back_clock) layers Metal4-Metal5 markers 0
   reach 20 um, then the signal nets: nets 411 layers Metal1-Metal5 markers 0 held_nets_changed 0 unrouted 0
   after, extracted: setup_wns_slow 0.019 setup_tns_slow 0.000 hold_wns_slow 0.112 hold_wns_fast 0.047

The rules check on the stage's database read ``on_trunk_layers_pct
100.000``, no piece or patch off Metal4 and Metal5, and PASS on rules a, b
and c. The ECO, final and sign-off stages were not run on it. The release
run signoff-9 builds the whole flow of that commit from a clean checkout.
