Where the routed timing is lost, and repair on the global routes
================================================================

This machine again came without the build cache, so the flow of 8fb5ce3 was
built once more from the committed files at 8 threads (run route-5). It
repeats runs place-6, route-3 and route-4 to the last digit at every stage,
on a faster machine:

.. code-block:: text

   synth: 237 s   global_place: 39 s   place: 287 s   cts: 239 s
   global_route: 134 s   route: 2036 s   extract: 46 s   (0 violations)
   place -0.106   tree -0.044   global route -0.960 / -75.939
   routed -2.167 / -160.389, hold -0.316 slow, -0.156 fast

Cause
-----

The worst routed endpoint (``u_fec_regs.derive_value[7]``) was timed twice
on the global-route database of this run, once on the estimates of the
global routes and once on the extraction of the routed wires, read onto the
same netlist (scaled as sign-off scales it). Most of the 1.5 ns that the
path loses sits in two single-size gates of the DERIVE step that drive long
nets with slow edges:

.. code-block:: text

                               global routes           routed, extracted
   pin                       load   slew  delay      load   slew  delay
   _330861_/Y (nand2_1)     0.163  1.515  1.276     0.229  2.116  1.722
   _330866_/Y (a21oi_1)     0.152  2.062  2.217     0.197  2.672  2.948
   launch clock at the flop               3.903                     4.080

Their routed loads are 1.3 to 1.4 times the estimate, and at slews of 1.5
to 2.7 ns the gates turn that into 1.2 ns of delay. Electrical repair did
not act, because the slews stayed within 80% of the kit's 2.51 ns limit on
the placement estimates, and setup repair saw the path at -0.1 ns.

Over all nets the estimates of the global routes are not low. Against the
extraction (``scripts/parasitic_ratio.py``, slow SPEF scaled back by 1.12)
they are high on short nets and close on long ones:

.. code-block:: text

   estimated fF     nets   C extracted/estimated   R extracted/estimated
   0-2             16921           0.631                  2.282
   2-5             50974           0.497                  1.566
   5-10            12205           0.676                  1.414
   10-20            9866           0.826                  1.361
   20-50           15873           0.957                  1.225
   50-100           4309           1.029                  1.085
   100-200           143           1.074                  0.950
   all            110299           0.872                  1.334

So the error that matters is the scatter of single nets around a fair mean,
which a slow edge amplifies, and two changes attack it before routing.

Fixes, judged at global route
-----------------------------

1. Repair on the parasitics of the global routes (``global_route.tcl``):
   electrical repair, then setup repair under the functional constraints
   and hold repair with the scan enable free, each followed by legalisation
   and an incremental global route.
2. Slews held to 40% of the kit's limit (about 1.0 ns) in every repair
   before routing (``place_slew_margin`` 60 instead of 20). After routing the
   closure rounds keep the 20% margin.

Both were tried from this run's databases in separate folders at 4 threads
(A: fix 1 alone, from this run's tree; B: both, from its scan-stitched
database) and then built in full at 8 threads (run route-6):

.. code-block:: text

   run            place WNS   tree WNS   global route before / after repair   hold fast
   route-5        -0.106      -0.044     -0.960 / (none)                       -0.080
   A              (route-5)   (route-5)  -1.016 / -0.008  (TNS -0.015)          0.025
   B, route-6     -0.034      -0.050     -0.699 / -0.027  (TNS -0.057)          0.024

The slew limit adds 937 instances at placement (122,898 against 121,961) and
0.4% of cell area, and placement takes 1,026 s instead of 287 s at 8
threads, most of it in setup repair. Repair on the global routes adds about
400 buffers, 130 to 150 sized cells and 50 to 140 hold buffers, and takes
the global-route stage from 134 to 409 s.
