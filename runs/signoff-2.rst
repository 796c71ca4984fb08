Closure rounds and make signoff
===============================

This is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
617a651, at 8 flow threads. The clone's build folder held the results of run
signoff-1, whose stages up to the ECO have the same inputs at this commit, so
make reran only what changed: the extraction of the ECO's database, two new
closure rounds, the hand-off views and the GDS. The signoff command ran in
full at -j 12.

.. code-block:: text

   eco_extract: 54 s   closure1: 2319 s   closure2: 2439 s
   final: about 90 s   gds: about 20 s

Closure round 1 ran twice, first alone and then as the first of two rounds,
and gave the same report to the last digit both times.

Cause
-----

Run signoff-1 ended at -0.416 ns setup at slow, while the ECO's own timing
had read +0.013 ns. The ECO's log shows why: after ``read_spef`` there were
no estimated parasitics (EST-0027), so every net that repair resized or
buffered was timed with its pins alone. Sized-up gates on long routed nets
looked fast, and the worst path (``cd_line[1]_reg`` to line 2's
``record_tainted[1]_reg``) was left with a ``sg13g2_nand3_1`` driving 90 fF in
1.5 ns. The flow's extraction, scaled by 1.12, gives sign-off's figures on
the same database exactly: -0.416 ns and -4.275 ns in all.

Fix
---

Two closure rounds follow the ECO. Each loads placement estimates and then
the previous round's SPEF, so untouched nets keep their extracted wires and a
touched net is timed on its Steiner tree. Setup is repaired to 0.15 ns of
margin under the functional constraints, hold with ``scan_en`` free, and the
electrical repair frees ``scan_en`` and ``test_mode`` as placement does.
New cells and every antenna diode are legalised with the padding in force and
clear of the grid's vias, the nets whose pins changed are rerouted, antennas
are repaired on the routed wires, and the round extracts its result for the
next. The second round may also rebuffer.

.. code-block:: text

   closure1  before   setup_wns_slow -0.416  setup_tns_slow -4.275  hold_wns_fast 0.049
             repair   52 cells sized up, 69 pin pairs swapped, 20 buffers in 32 nets
                      (electrical), 1 hold buffer; 302 nets rerouted; 9 diodes
             after    setup_wns_slow -0.265  setup_tns_slow -1.390  hold_wns_fast 0.062
   closure2  repair   11 rebuffers, 2 cells sized up, 6 pin swaps, 1 buffer (electrical);
                      36 nets rerouted; 2 diodes
             after    setup_wns_slow  0.045  setup_tns_slow  0.000  hold_wns_fast 0.062

Both rounds ended with 0 routing violations, no antenna violation and a
legal placement.

Sign-off
--------

.. code-block:: text

   PASS design, bench, placement, structure, size, antenna, crossings, grid,
        macros, parasitics, slack (42 of 42), corners, mutants, coverage,
        constrained, clocks, exceptions, sdc, gatesim, power, routing, equiv,
        ir, lvs, rtl, drc (862 rules, 8,175 s), goals
   OPEN electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst
                    g_lane[0].u_lane.u_ram.u_macro/A_DOUT[16] 67.46 fF (at most 64),
                    and the same pin in mode shift
   figures: setup_slack_ns=0.045212 hold_slack_ns=0.062198 power_mw=83.775
            cell_area_um2=1.5876e+06 wire_length_um=5.7663e+06
   SIGNOFF OPEN gfast_fec (not signed off): 27 passed; open: electrical; not
   applicable: lock, frozen, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` (record), so later runs
are compared with them. DRC treats the three SRAM masters as black boxes and
does not check density. Coverage is 99.26% of lines and 97.45% of branches,
and power is 83.8 mW at typical on the workload run (internal 65.9,
switching 17.9, clock tree 30.0). Static drop is 2.4 mV (0.20%) on VSS and
2.2 mV (0.18%) on VDD.

.. list-table:: Sign-off's figures, before and after the closure rounds
   :header-rows: 1

   * - Figure
     - signoff-1 (after ECO)
     - signoff-2 (after closure)
   * - Setup WNS at slow
     - -0.416 ns, 39 endpoints
     - 0.045 ns
   * - Hold WNS at fast
     - met
     - 0.062 ns
   * - Slew at slow
     - 30 pins, worst 7.535 ns
     - met
   * - Capacitance at slow
     - 65.46 fF at lane 0's RAM A_DOUT[16]
     - 67.46 fF at the same pin
   * - Placement legality
     - 4 diodes on blocked layers
     - met
   * - Mutants, all draw and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

The one electrical miss is lane 0's RAM output ``A_DOUT[16]``, whose flop
stands 269 um away. repair_design judges that net by its placement estimate,
which is under the limit, while the routed wire detours to 67.5 fF. The
surviving control mutant (97) only adds staging writes in a line's last
column, which the next DTU overwrites before any read, so no port can show it.

The own checks ran on the same database after the sign-off command. The scan
shift simulation passed on all eight chains of the final netlist, the
four-state reset simulation passed, and current density from this run's IR
currents stayed within the LEF's DC limits (worst ratio 0.166, a Metal1
rail). ``make clock-figures`` gave the figures in the specification's Clock
tree figures. The rules check failed on the clock trunks, 98.1% on Metal4
and Metal5 (777 pin-access pieces, 3,366 um on Metal2 and Metal3), and found
every padded cell with its site on each side and no shape on a reserved track.
``make signoff`` therefore ended with an error, as it must while the rules
check fails.
