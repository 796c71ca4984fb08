make signoff on a clean checkout
================================

This is ``make signoff`` on a fresh clone of the repository with an empty
build folder, at 8 flow threads. It was started on commit 19c9ac8, and the
later flow commits were pulled into the clone before the make reached the
stages they changed, so every stage ran once from the content of its commit:
global route with padding before antenna repair (69be6f6), GDS with the SRAM
bit cells allowed (a4a26a8), ECO with the antenna rounds and the scaled
extraction (b616e29, f16ffa9). The ECO stage ran twice, because its first run
stopped after all its routing on a failed legality check (below), and the
make was restarted on 4e0e2a8 from the routed database.

.. code-block:: text

   synth: 307 s   global_place: 74 s   stitch: 6 s   place: 370 s
   cts: 387 s     global_route: 207 s  route: 3728 s  extract: 102 s
   eco (first run): about 95 min, stopped at the legality check after fill
   eco (second run): 4771 s   final: 94 s   gds: 18 s

The stages up to the ECO gave the same figures as run route-1: placement
-0.078 ns setup with ideal clocks, 93,714 instances; after the tree -0.112 ns
setup and +0.031 ns hold at fast; global route with no overflow and all 1,028
trunks on Metal4/Metal5 guides; detailed routing with 0 violations.

ECO
---

Read with the extraction scaled as sign-off scales it, the routed database
missed setup by 0.839 ns (TNS -54.6 ns) at slow and hold by 0.041 ns at fast.
Electrical repair added 41 buffers on 57 nets, setup repair resized 46 cells
and swapped 40 pin pairs (to +0.013 ns), and hold repair added 144 buffers
(to +0.061 ns). After the reroute, antenna repair on the routed wires took
three rounds (26 nets and 42 diodes, 3 and 8, 1 and 1), after which
check_antennas found no violation.

The first ECO run then stopped: check_placement after fill found four of the
new diodes (ANTENNA_132, 161, 162, 164) on blocked layers, and the stage
failed before saving its database. The stage now records that check in its
report and keeps the database, because sign-off judges placement legality
itself. Its antenna rounds cost most of the time: one round's reroute sat at
two Metal1 spacing markers from the 4th to the 25th iteration.

Sign-off
--------

The sign-off command ran in full on the ECO's database and GDS at -j 12. The
checks that had finished when the session ended:

.. code-block:: text

   PASS design, bench, size, structure, antenna, grid, crossings, macros,
        coverage, parasitics, corners, mutants, exceptions, constrained,
        clocks, sdc, gatesim, power, routing, equiv, ir
   FAIL placement   legal: check_placement: blocked layers (4): ANTENNA_132, ANTENNA_161 and 2 more
   FAIL electrical  slew/func/slow: 30 pins over; worst u_back_gate.gate_cell_ram7/SCE 7.535 ns
                    (at most 2.507); capacitance/func/slow: g_lane[0].u_lane.u_ram.u_macro/A_DOUT[16]
                    65.46 fF (at most 64)
   FAIL slack       setup/func/slow_1p08V_125C: -0.41643 ns, cd_line[1]_reg/Q to
                    u_dtu_tracker.g_line[2].u_line.record_tainted[1]_reg/D; 39 of 25225 endpoints
                    miss, by 4.275 ns in all (41 of 42 items pass: every hold item, and setup at
                    typical and fast in both modes)

LVS, rtl and DRC were still running when the session had to end, and with
them goals and record, which come last. On the database before the ECO (run
route-1) LVS, rtl, DRC and goals passed; DRC alone took 2.4 hours there.
Static drop is 2.4 mV (0.20%) on VSS and 2.2 mV (0.18%) on VDD, fed at the
TopMetal1 pins.

.. list-table:: Before and after the ECO, sign-off's figures
   :header-rows: 1

   * - Figure
     - route-1 (router output)
     - signoff-1 (after ECO)
   * - Setup WNS at slow
     - -0.820 ns, 298 endpoints
     - -0.416 ns, 39 endpoints
   * - Hold WNS at fast
     - -0.036 ns, 17 endpoints
     - met
   * - Antenna
     - 23 nets
     - met
   * - Slew at slow
     - 29 pins, worst 7.365 ns
     - 30 pins, worst 7.535 ns

The antenna and hold misses are closed. Setup improved but the ECO's own
timing (+0.013 ns) was 0.43 ns better than sign-off's on the repaired
database, because the new buffers and reroutes were timed on estimated wires
until the next extraction. The slew misses remain because the ECO's
electrical repair reads the functional constraints, which hold ``test_mode``
constant, and repair_design passes over such nets. The placement stage frees
those nets for its repair, and the ECO must do the same. The four diodes on
blocked layers and the five padded cells that abut a diode come from the
post-route antenna repair, which legalises its diodes without the padding or
the grid's Metal2 stripes in view.

The own checks ran on the same database: the scan shift simulation passed on
all eight chains of the final netlist, the four-state reset simulation
passed, current density from this run's IR currents stayed within the LEF's
DC limits (worst ratio 0.166, a Metal1 rail), ``make clock-figures`` gave the
figures in the specification's Clock tree figures, and the rules check failed with the clock trunks 98.1% on Metal4 and
Metal5 (776 pin-access pieces, 3,366 um on Metal2 and Metal3) and five
padded sides against a diode. No shape stands on a reserved track, and
TopMetal2 is empty.
