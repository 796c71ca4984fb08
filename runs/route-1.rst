First detailed route, and sign-off before the ECO
=================================================

This run took the frozen RTL (the DINT_DELAY reset value of 33,211) through
the new stages in the development tree: scan chains stitched after global
placement, clock tree, global route with antenna repair, fill and detailed
routing. The flow scripts were those of commit a5cee46, apart from the ECO
and GDS stages, which did not exist yet. The sign-off command then ran in full
on the routed database as it came from the router, with a final stage and a
GDS written straight from it, to see what the ECO stage has to do.

.. code-block:: text

   synth: 329 s   global_place: 99 s   stitch: 6 s   place: 388 s
   cts: 310 s     global_route: 218 s  route: 3096 s
   cells 80929 (synthesis, without ABC's buffers), instances after placement 93714
   die_um 3024.96 1890.00   core_um 3004.80 1867.32   utilization 0.5202
   scan chains 1746 1746 1747 1746 1747 1746 1747 (clk) and 86 (pclk)
   place     setup_wns_slow -0.078 (ideal clocks)
   cts       setup_wns_slow -0.112  hold_wns_fast 0.031
   global route  overflow 0, 1028 trunks all on Metal4/Metal5 guides, setup -0.616 (estimate)
   detailed route  13 iterations, 0 violations, 5.79 m of wire

Detailed routing met every rule, and the sign-off command passed 26 checks on
it: placement, size, structure, bench, grid, parasitics, corners, crossings,
exceptions, constrained, clocks, sdc, power (83.8 mW), coverage, macros,
routing (0 router violations), IR drop (0.197%, 2.4 mV), equiv, gatesim, LVS,
mutants, rtl, DRC (0 violations, 8,664 s, density not checked, the kit's SRAMs
as black boxes) and goals. Record failed because no row had been recorded
yet. Three checks failed, and the ECO stage now covers each of them:

.. code-block:: text

   FAIL antenna     23 nets break an antenna rule: net21215 on Metal4 at
                    g_line[3].u_gate.gate_cell_ram5/SCE (ratio 789.81, at most 200.00) ...
   FAIL electrical  slew at slow: 29 pins over, worst u_back_gate.gate_cell_ram7/SCE 7.365 ns
                    (at most 2.507); capacitance: 2 pins over, worst 343.8 fF (at most 300)
   FAIL slack       setup func slow: -0.820 ns, 298 of 25,225 endpoints, -61.05 ns in all
                    hold func fast: -0.036 ns, 17 endpoints (scan inputs behind RAM outputs)

Antenna repair had run only at global route, so long wires that the detailed
router made were not seen. The RAM clock gates' copies hang their test enables
on the gates' own nets, and the diode that antenna repair put on the longest
one pushed its slew over the limit. The setup miss comes from the corners:
the kit's extraction rules are nominal, and sign-off times the slow corner
with 1.12 times their capacitance. An ECO that read the nominal extraction
saw -0.251 ns where sign-off saw -0.820 ns.

The ECO stage therefore reads SPEF files scaled as sign-off scales them,
repairs slew and capacitance first, then setup and hold, reroutes the nets it
touched, and repairs antennas on the routed wires in up to three rounds
before fill. On this database its timing before repair equalled sign-off's
within 5 ps (-0.820 ns setup, -0.036 ns hold), and repair reached +0.002 ns
setup with 47 resized cells and 40 pin swaps, and +0.060 ns hold with 134
buffers. The full run of the new stages is run signoff-1.

The scan shift simulation passed on this database's netlist (all eight
chains), current density from sign-off's IR currents stayed within the LEF's
DC limits (worst ratio 0.165, a Metal1 rail; vias 0.069 at most), and the
rules check found 754 clock trunk pieces (2,981 um, 1.7% of
the trunk length) on Metal2 and Metal3 beyond their pins' routing cells and
68 padded sides closer than one site. The antenna diodes of global route had
been legalised without padding, which the global-route stage now sets first.
