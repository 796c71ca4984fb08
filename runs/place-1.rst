First placement of the full design
==================================

The first synthesis of the integrated RTL went through floorplan, scan
replacement, power grid and placement. The placement stage then ran
repair_design only, with no timing repair, and clocks were ideal.

.. code-block:: text

   cells 69111
   cell_area_um2 1080331.9
   die_um 2944.32 1840.86
   utilization 0.5199
   setup_wns_slow -8.236
   setup_tns_slow -9890.708
   u_dtu_tracker.g_line[1].u_line.giveup_timer[13]_reg/D  8.811  17.047  -8.236 (VIOLATED)

The worst path, from a lane's syndrome completion counter to the 512 flops
of the per-line syndrome contexts, crossed the solver's take, the context
release and the byte engine's issue in one cycle. About 12 ns of its 17 ns
were chains of ``sg13g2_buf_1`` fanout buffers that repair_design had put on
the select nets. The register file's enable checks and the tracker's
judgment were the next worst, with 28 to 40 gate levels.

The block has 69,111 cells without ABC's buffers (70,431 in a rerun on the
next netlist, with -8.224 ns), 2.2 times the planned 31,000. The lanes' solvers and syndrome contexts, the tracker's per-line
tables and the register file's counters make up most of it. The
specification now gives the measured size.

Fixes that followed: the placement stage runs repair_timing after
repair_design, and the RTL of the lane, the register file and the tracker
was pipelined (run place-2). Hold figures are with ideal clocks and mean
little before the clock tree.
