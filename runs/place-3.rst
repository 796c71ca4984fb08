Placement of the pipelined RTL in CI
====================================

This is the flow of ``make ci`` on a clean clone of 51414a9, with the lane,
register file, read-out and tracker changes of the afternoon in the RTL. It
is the run whose figures the README gives.

.. code-block:: text

   synth: 342 s   global_place: 75 s   place: 263 s
   cells 80890
   cell_area_um2 1236040.0
   die_um 3025.44 1890.00
   utilization 0.5203
   setup_wns_slow -0.212
   setup_tns_slow -1.860
   hold_wns_slow -0.569   (ideal clocks)

.. list-table:: Worst setup path per unit, slow corner
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Depth
     - Dominant
   * - g_lane[*].u_lane
     - -0.212
     - 28
     - logic
   * - u_dtu_tracker
     - -0.077
     - 10
     - fanout
   * - u_reorder_buffer
     - -0.019
     - 18
     - logic
   * - g_line[*].u_dint_line
     - 0.014
     - 12
     - fanout
   * - u_dint_readout
     - 0.557
     - 15
     - fanout
   * - u_fec_regs
     - 0.659
     - 11
     - logic

The placement stage now frees ``scan_en`` and ``test_mode`` from their case
analysis for repair_design, because the scan enable drove 10,620 pins
unbuffered, and shares one tie cell among up to 8 nearby pins (1,203 ties for
9,620 pins). The worst slack of -0.212 ns is within 5% of the period. The
floorplan, scan, grid and early sign-off checks passed, and
``scripts/check_floorplan.py`` passed all its checks.

A clock tree and global route of the same netlist in the development tree
(not in CI) met setup and hold after the tree (+0.001 ns setup, +0.027 ns hold
at slow, +0.031 ns at fast) and routed globally with no overflow, all 1,008
trunks on Metal4 and Metal5. On global-route estimates setup was -0.343 ns and
hold at fast -0.028 ns, and the two codeword RAMs got a clock lead of only
0.49 ns at slow against the 0.7 ns planned. Those stages are not yet part of
CI or of a recorded run.
