Outline at the refrozen RTL: placement to the trunk stage
==========================================================

This run built the block at the outline derived from the netlist of cbc34e6
(core 3,139.20 x 1,950.48 um, starting utilization 0.5203) in the
development tree at 8 flow threads, from cb9404d. The floorplan and power
grid stages were read by the fourth review (doc/design_review.rst) before
placement started. The route stage first stopped on the access-point
procedure (``invalid command name "3158400 931560"``: Tcl gets a point as a
list, not an object), which 949b14f fixed. The run was then continued from
its global-route database, with the stages before it marked as built,
because the change touched only a procedure that they do not call. It
stopped in the trunk stage (below), so it has no final database.

Timing by stage at slow with OCV (setup WNS / TNS in ns), against run
route-10 of release 1.0 on the first freeze's outline:

.. code-block:: text

                            route-10 (old outline)    route-11 (new outline)
   placement                -0.246 / -2.668           -0.132 / -0.428
   tree                     -0.030 / -0.084           +0.005 / 0
   global route, before     -1.083                    -0.735 / -51.626
   global route, after      -0.140 / -0.202           -0.080 / -0.237
   router output            -0.598 / -14.357          -0.810 / -18.637
   closure round 1          -0.071 / -0.073           -0.003 / -0.003
   closure round 2          +0.073 / 0                +0.131 / 0, hold +0.021 fast
   global route overflow    0                         0

Placement met setup better than at the old outline, and the router's
output lost 0.2 ns more (tracker ``judge_sid`` paths). The worst path of
the release on another machine, ``u_reorder_buffer.discard_stage_line`` to
``cache_valid[14]``, was read at placement (+0.140 ns) and after the tree
(+0.044 ns at slow, estimated wires). Its data path is 8.70 ns, of which
ten buffers in three fan-out trees of ``buf_1`` and ``buf_2`` take about
4.6 ns, and both clock pins sit 22 cells down the gated ``back_clock``
tree (3.61 ns at the launch), where the 100 um buffer distance strings
fan-out-one ``buf_8`` repeaters in each level. Launch and capture share the
tree to its fourth level, and the common-path pessimism removal gives back
0.264 ns. The path met at both stages and after closure, so no fix was
made for it in this release. Copies of the pool's broadcast registers (an
RTL change) or fewer repeater levels remain the ways to gain margin there.

Access-point copies
-------------------

Every pin access and every router call writes the block pins' access points
again without removing the old ones. A second pin access on this run's
global-route database wrote 928 points for the 234 pins, 464 of them
copies. Each router call with ``-no_pin_access`` writes the points of the
pins of its nets again (28 to 34 copies per call here). The copies are now
removed after each call, and the counts are logged:

.. code-block:: text

   route        trunk pin access found 464 copies_removed 0
   closure1     pin access found 928 copies_removed 464 left 464
   closure1     changed pass 1 signal access_points 498 copies_removed 34
   closure1     antenna check 1 access_points 928 copies_removed 464
   trunks       pass 1 trunks access_points 496 copies_removed 32

Before the fix the count doubled with each call: 10,132 after route-6's
third closure round and 16,173,756 after its trunk stage. Stage times with
the fix: closure1 445 + 1,159 s, closure2 510 + 529 s, closure3 136 +
178 s, trunks 1,265 s to the end of its fourth pass (route-10: 283 +
1,075 s, 302 + 311 s, 106 + 140 s and 932 s).

Failures
--------

The trunk stage's fourth pass left three markers on two trunks, and the
fallback did not end clean:

.. code-block:: text

   trunks pass 4 trunks nets 2 layers Metal4-Metal5 markers 3
   trunks first, signal nets taken away: nets 2 (clknet_3_2_1_back_clock
     g_line\[1\].u_dint_line.clk) layers Metal4-Metal5 markers 1
   every layer: nets 4 (VSS clknet_3_2_1_back_clock
     g_line\[1\].u_dint_line.clk net25059) layers Metal1-Metal5 markers 0
     held_nets_changed 0 unrouted 1

The marker that stays on the trunk layers is a notch of
``clknet_3_2_1_back_clock`` with itself, 0.04 um wide, where its Via3 pad
meets a Metal4 jog at the input pin of ``clkbuf_4_4_0_back_clock``. The
other trunk shorted a Metal4 pad of a ``VSS`` via stack of the grid. The
pass on every layer ended without a marker, but the fallback lists the
marker's ``VSS`` among the nets to route, and the special net then counts
as a net without wire. Even so, that pass leaves 24.3 um of the two trunks
on Metal1 to Metal3 (rules check on its database, 99.988%), which the
rules check rejects. The rules check also found two Metal5 jogs of
``net20469`` across reserved tracks at the top edge of lane 0's codeword
RAM, put there by the first detailed route and kept by every later stage.
The release run route-12, built from the same commit with the same
netlist, has no shape on a reserved track after its detailed route.

The fallback now routes on every layer only the trunks and signal nets of
the markers, never a supply net. Run again on this run's trunk-stage
database (6 threads, outside ``make``), it ended clean and went on through
antennas, fill and extraction (setup +0.135 ns at slow, hold +0.023 ns at
fast), but the two trunks keep their pieces off Metal4 and Metal5, so the
rules check would still fail on that database. A way to keep such a trunk
on its layers, for example by moving the buffer whose pin access makes the
notch, is open.
