Placement with timing repair
============================

The placement stage now runs repair_design and then repair_timing for setup
before detailed placement. The RTL had the first pipelining of the lane's
solver hand-off and the register file's enable checks. Tie cells are shared
(1,202 ties for 9,616 tied pins, instead of one each).

.. code-block:: text

   cells 82622
   cell_area_um2 1237522.4
   die_um 3026.40 1890.00
   core_um 3006.24 1867.32
   utilization 0.5204
   setup_wns_slow -0.105
   setup_tns_slow -1.523
   hold_wns_slow -0.575   (ideal clocks)

.. list-table:: Worst setup path per unit, slow corner
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Depth
     - Dominant
   * - u_dtu_tracker
     - -0.098
     - 28
     - logic
   * - u_reorder_buffer
     - -0.040
     - 17
     - fanout
   * - g_lane[*].u_lane
     - -0.061
     - 19
     - logic
   * - g_line[*].u_dint_line
     - -0.051
     - 16
     - logic
   * - u_fec_regs
     - -0.045
     - 17
     - logic
   * - u_dint_readout
     - 0.149
     - 15
     - logic

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Setup WNS at slow (ns)
     - -8.236
     - -0.105
   * - Setup TNS at slow (ns)
     - -9,890.7
     - -1.523
   * - Cells
     - 69,111
     - 82,622
   * - Cell area (um2)
     - 1,080,332
     - 1,237,522

The worst slack is now within 5% of the period (0.47 ns). The area grew
with the pipelining and with the repair's buffers, so the outline, derived
at 52% starting utilization, grew to 3026.40 x 1890.00 um. The clock tree,
routing and the hold repair are not run yet.
