Release build: Yosys's ABC script, closure, and the port-register ECO
=====================================================================

This run is the flow part of the release run signoff-6: ``make signoff
SIGNOFF_ARGS=--record HANDOFF_RUN=signoff-6`` at 8 flow threads, in a clone
of the repository whose build folder started empty. It started at 011a79b on
2026-12-23 at 07:11 UTC and ran to the end: every stage, a sign-off run and
the hand-off views. That sign-off failed one item, the clock arrival of
``u_core_reset``'s synchronizer (below). The fix (d2e594e) changes only the
ECO stage; the clone was fast-forwarded to it at 10:27 and ``make signoff``
started again in the same folder. It reran the ECO stage and everything after
it, because their inputs had changed in content, and reused synthesis to the
trunk stage, whose inputs had not (each stage's ``.sum`` lists its inputs'
digests). Stage times:

.. code-block:: text

   011a79b  synth 196 s, place 1172 s, cts 238 s, global_route 444 s,
            route 1812 s, extract 48 s, closure1 304 + 1118 s,
            closure2 343 + 315 s, closure3 104 + 159 s (passed on),
            trunks 974 s, eco 104 + 173 s (passed on), final 65 s, gds 11 s,
            sign-off 1,161 s
   d2e594e  eco 292 s + route, final, gds, sign-off (run signoff-6)

The netlist is the first with Yosys's own ABC script: 86,308 logic cells and
91,773 with ABC's buffers (sign-off's size check), 15,122 flops, against
103,500 and 220,777 with the area script (runs/synth-abc.rst).

Timing by stage, slow corner (setup WNS / TNS; hold at slow / fast):

.. code-block:: text

                       this run (route-9)            area script (route-8)
   placement           -0.246 / -2.668 ns            -0.034 / -0.106 ns
   tree                -0.030 / -0.084 ns            -0.050 / -0.132 ns
   global route,       -1.083 before repair,         -0.699 before repair,
    estimated          -0.140 / -0.202 after         -0.027 / -0.057 after
   router output       -0.598 / -14.357 ns,          -0.927 / -45.490 ns,
    extracted          hold -0.167 / -0.073          hold -0.136 / -0.067
   closure round 1     -0.071 / -0.073, 0.050/0.036  -0.314 / -0.740, 0.087/0.008
   closure round 2     +0.073 / 0, 0.083 / 0.055     +0.090 / 0, 0.089 / 0.044
   closure round 3     passed on                     passed on
   trunk stage         +0.073, hold 0.074 / 0.033    +0.091, hold 0.097 / 0.033

The new netlist is 0.2 ns worse at placement (tracker ``record_owed``, 23
cells deep against 36 but with smaller gates), and better once routed: the
router's output lost 0.46 ns against 0.90, routing took 1,812 s against
2,167, and round 1 left 62 nets to round 2 where the area script's left 70.
Round 1 routed 954 nets without wire (26 blocked), 239 markers in its first
pass and 0 in its second. The trunk stage routed 1,202 trunks, 336 markers
in the first pass and 0 after the second, with no fallback.

The first sign-off (011a79b) passed 28 checks and failed ``clocks`` on one
item: ``port_skew/func/slow/clk`` 0.51088 ns against 0.5,
``u_core_reset.stage1_reg/CLK`` at 3.851 ns against a mean of 3.34 ns over
the port registers, 2 of 145 over. Its leaf hangs under
``clkbuf_1_1_1_clk_regs``, which drives 0.43 pF, and the next level adds
0.44 ns. The ECO stage of d2e594e connects each port register more than
0.40 ns after its clock's mean to the net above its leaf buffer; tried on this
run's trunk-stage database in a folder of its own, it moved five registers
(``u_core_reset``'s two at 0.547 ns, three of ``u_apb_reset_to_core`` at 0.507
to 0.520 ns, late derate included), its hold repair added buffers to a hold
margin of 0.06 ns, and the routed extraction read setup +0.073 ns and hold
+0.074 ns at slow and +0.049 ns at fast.
