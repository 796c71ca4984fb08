Load-limit buffers in the closure rounds
=========================================

Run signoff-2 left one electrical miss: lane 0's RAM output ``A_DOUT[16]``
at 67.46 fF against its limit of 64 fF. The net has one load, the flop
``g_lane[0].u_lane.memory_read_data[16]_reg`` 269 um from the RAM pin, and
64.8 fF of it is routed wire. repair_design found 17 or 18 capacitance
violations in each round, but it judges a net by its placement estimate,
which stays under the limit with margin, so this net was never buffered.

In this run each closure round listed the drivers that broke their
capacitance limit on the extracted wires (``report_check_types
-max_capacitance -violators`` at slow) and put an ``sg13g2_buf_4`` beside
each one before the electrical repair. The buffer was legalised and the net
rerouted with the round's other changes.

The run repeated the closure rounds and the hand-off views from the ECO's
database of run signoff-1 in a separate build folder, at 8 flow threads.
Sign-off ran only its electrical, slack, placement, antenna, routing and LVS
checks on the result, at -j 8, with no pending row for electrical.

.. code-block:: text

   closure1: 3026 s   closure2: 2663 s   final: 89 s   gds: 18 s

   closure1  load limits  1 buffer (A_DOUT[16] of lane 0's RAM)
             after        setup_wns_slow -0.269  setup_tns_slow -1.314  hold_wns_fast 0.062
   closure2  load limits  none
             repair       12 rebuffers, 2 cells sized up, 6 pin swaps
             after        setup_wns_slow  0.056  setup_tns_slow  0.000  hold_wns_fast 0.062

.. list-table:: Before and after, on the flow's extraction and sign-off's checks
   :header-rows: 1

   * - Figure
     - signoff-2
     - closure-1
   * - Setup WNS at slow
     - 0.045 ns
     - 0.056 ns
   * - Hold WNS at fast
     - 0.062 ns
     - 0.062 ns
   * - Capacitance at slow
     - 67.46 fF at lane 0's RAM A_DOUT[16]
     - 64.25 fF at lane 0's RAM A_DOUT[18]

The buffer closed ``A_DOUT[16]``, and sign-off then found ``A_DOUT[18]`` of
the same RAM 0.25 fF over:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
             g_lane[0].u_lane.u_ram.u_macro/A_DOUT[18] 64.25 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: the same pin
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   figures: setup_slack_ns=0.056201 hold_slack_ns=0.061564 cell_area_um2=1.5876e+06

Every RAM output drives a flop some hundreds of microns away, and 13 of them
stand within 20% of the limit on the extracted wires of run signoff-2. The
closure rounds therefore now buffer while the worst driver has less than the
electrical repair's margin (20%) left, one driver at a time, so each buffer
is timed before the next driver is chosen. On the database of run signoff-2
that rule picks 13 RAM outputs and leaves no pin over its limit (an
in-memory test of the same loop, with placement estimates standing for the
new nets). The changed rounds have not yet run through the flow.

DRC, rtl, equivalence, gate-level simulation, IR drop, power and the own
checks did not run on this database. The whole ``make signoff`` on a clean
checkout of the commit that holds the final rule is still to be run.
