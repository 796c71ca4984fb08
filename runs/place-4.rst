Placement of the RTL with the shared reorder pool
=================================================

This run placed the RTL changed after the first freeze (the shared pool of
64 pages, early decisions, eight tags, read-out and lane rules 2 to 5) in the
development tree, at 8 threads, to judge it before routing. It took four
syntheses and placements, each started from the previous one's report.

.. code-block:: text

   synth: 494 s   global_place: 90 s   place: 529 s      (RTL 76f4495)
   cells 103491   flops 15122   utilization 0.5742 (fixed outline)
   setup_wns_slow -0.296   setup_tns_slow -0.589
   hold_wns_slow -0.593   hold_wns_fast -0.262   (ideal clocks)

.. list-table:: Worst placed setup slack at slow (ns)
   :header-rows: 1

   * - Step
     - RTL
     - WNS
     - TNS
     - Worst endpoint
   * - one lookup port, single stage
     - c6cc5ee
     - -0.935 (in repair)
     - n/a
     - ``u_reorder_buffer.cache_slot``, ``page_index``
   * - three-stage lookup, shared report adder
     - 46e3b94
     - -1.253
     - -433.1
     - ``record_owed`` (43 cells deep from ``cd_line``)
   * - per-record report count, two-level free-page search
     - 76f4495
     - -0.296
     - -0.589
     - ``g_line[1].ram_a_din[10]_reg``

The first lookup port chose a client, looked the key up in the 64-entry page
table and wrote the page table and the client's translation in one cycle,
which repair could not bring above -0.9 ns. Three stages (choose, look up,
act), with a bypass for the page taken in the same cycle, removed those
paths. A shared adder for the tracker's rare report-count changes had saved
about 2,000 cells, but its muxes made the reports' path 43 cells deep, and
the lowest-free-page search was a chain of 64. Both were changed in 76f4495.

Two ways of keeping the RAM read registers at the RAM pins failed on this
netlist. A fence of 504 registers in strips along the pin edges (EXCLUSIVE
regions at 25% fill) made global placement diverge:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

A smaller ``max_phi_coef`` (1.0) did not converge in 1,070 iterations, and a
fill of 18% diverged again. Placing the registers in rows beside each RAM by
the floorplan script and fixing them for global placement converged, but
legalisation then could not place 216 registers off the grid's straps, and
after they were freed for legalisation, 57 to 63 ties and repair buffers at
the north deinterleave RAMs' pin edges:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (57).
   [WARNING DPL-0011] Padding check failed (57).
   [ERROR DPL-0033] detailed placement checks failed.

The registers are placed freely again, as in run signoff-2, and the closure
rounds buffer RAM outputs with less than 20% of their capacitance limit left.
The RAM output load therefore stays open until the rebuilt block is routed.

The floorplan check passed on the placed design, with the new scan targets
(eight chains of 2,148 flops on ``clk`` and one of 86 on ``pclk``). The clock
tree and global route of the same netlist followed:

.. code-block:: text

   cts: 491 s
   setup_wns_slow -0.057   setup_tns_slow -0.109
   hold_wns_slow 0.031     hold_wns_fast 0.030
   registers slow: insertion 3.307 to 3.657 ns
   RAM clock lead at slow: 0.526 (line 0) to 0.868 ns (line 1), lanes 0.720 and 0.708
   global route: overflow 0, 1,028 trunk nets with no guide off Metal4/Metal5
   setup_wns_slow -0.616 (global-route estimates)   hold_wns_fast -0.048

Setup after the tree is within 0.06 ns, where run route-1 of the first frozen
RTL came to +0.001, so the placement margin and the fitted wire estimates
bring this netlist to the tree about as close to closure. Detailed routing
was started on this database, and the ECO, closure rounds and sign-off of the
netlist have not run yet.
