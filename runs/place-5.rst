Placement of the refrozen RTL with the RAM registers at their pins
==================================================================

This run placed the refrozen RTL (cbc34e6) in the development tree at 8
flow threads, with side placements at 3 and 4 threads in separate folders,
to settle two things before routing: where the RAM read registers stand,
and why the first placement of this netlist missed by 2.5 ns.

.. code-block:: text

   synth: 361 s   global_place: 153 s   place: about 600 s   cts: 424 s
   cells 103502 (without ABC's buffers)   flops 15122

RAM read registers
------------------

Run signoff-2 had lane 0's ``A_DOUT[16]`` at 67.46 fF against 64 fF,
because global placement put its register 269 um from the pin. Every RAM
output of this netlist has one load, a register's D pin. The global
placement stage now puts each of these 320 registers in front of its pin,
in the first rows outside the macro's 40 um halo (two staggered rows where
the register is wider than the pin pitch), holds them there (FIRM) while the
rest is placed around them, and frees them for legalisation. Unlike the
fence and the floorplan rows of run place-4, this converged and legalised
without a failure.

.. code-block:: text

   == RAM read registers
   g_lane\[0\].u_lane.u_ram.u_macro registers 32 rows 2 pitch_um 11.24
   g_line\[0\].u_ram.ram registers 32 rows 1 pitch_um 17.68
   u_reorder_buffer.g_bank\[0\].u_bank.u_macro registers 64 rows 2 pitch_um 11.24
   moved 320
   unmoved 0

After placement every RAM output drives its register directly, with no
buffer, 52 to 57 um from the pin on average and 68 um at most (pin centre to
register origin). The placement check now fails when a RAM output has no
lone register load (``unmoved`` must be 0).

Moving the registers after global placement without placing the rest again
was tried first. The bank 1 registers moved up to 1,350 um, away from the
egress logic that global placement had put beside bank 0, and the rest of
the logic did not follow them.

Setup at placement
------------------

The first placement of this netlist, with the registers held, ended at
-2.547 ns. The same netlist with the registers placed freely ended at
-1.974 ns, where run place-4 of 76f4495 had ended at -0.296 ns, so the
registers were not the cause. The worst paths had one pattern:

.. code-block:: text

     3    0.144    1.940    1.652    8.681 v _311961_/Y (sg13g2_nand3_1)
     1    0.116    1.927    2.292   10.973 ^ _383153_/Y (sg13g2_o21ai_1)
                   1.929    0.043   11.017 ^ g_lane[1].u_lane.fetched_last_index[1]_reg/D
                                    -2.547   slack (VIOLATED)

The kit has a single size of ``nand3``, ``o21ai`` and ``a22oi``, so sizing
cannot mend a long net that one of them drives, and these slews (up to
1.94 ns) stay under repair_design's limit (2.51 ns less the 20% margin).
repair_timing ran 1,700 iterations at -2.5 ns and stopped. Its sequence had
no buffering move. With the buffering move added, the same placement ended
at -0.059 ns with 101 new buffers.

.. list-table:: Placement of cbc34e6, slow corner, ideal clocks (ns)
   :header-rows: 1

   * - Variant
     - WNS
     - TNS
   * - registers free, no buffering move
     - -1.974
     - -861.9
   * - registers moved after global placement, no buffering move
     - -1.965
     - -974.0
   * - registers held through a second global placement, no buffering move
     - -0.792
     - -42.7
   * - registers held, no buffering move (flow)
     - -2.547
     - -858.3
   * - registers held, buffering move (flow)
     - -0.059
     - -0.206
   * - as above, placement density 0.70
     - -0.289
     - -2.412

A repair_design slew margin of 60% was also started, so that those nets
would be buffered for slew, but repair_design had made no progress after
15 minutes and was stopped. The density stays at 0.60.

After the clock tree:

.. code-block:: text

   setup_wns_slow -0.014   setup_tns_slow -0.014
   hold_wns_slow 0.032     hold_wns_fast 0.030

The flow's stages up to scan stitching were not run again for the new
repair sequence, because their inputs other than the setting file are the
same and the setting is read only from placement on.

Global route had no overflow. Three trunk nets have a guide on Metal3 away
from their pins (``clknet_6_35_0_clk_regs``, ``clknet_1_1_1_clk_regs``,
``clknet_6_36_0_clk_regs``). On the router's estimates setup read
-1.778 ns (TNS -76.2), against -0.014 ns after the tree. The worst path,
``u_fec_regs.command_addr[7]_reg`` to ``derive_value[7]_reg``, runs through a
chain of ``sg13g2_buf_1`` fanout buffers and single-size gates that drive
0.14 to 0.30 pF on the router's wires, about twice their placement
estimate; with placement estimates the same path has +0.129 ns. Detailed
routing was started from this database; the extracted wires decide what the
ECO must repair.

A clean clone of fbb440e, run through CI at 3 flow threads, placed the
netlist to the same figures (-0.059 ns, TNS -0.206 ns), so the placement is
repeatable.
