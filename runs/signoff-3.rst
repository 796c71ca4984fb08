Sign-off of run route-6's final database
========================================

``signoff run signoff/gfast_fec.toml -j 10 --record`` judged the final
database, GDS and netlist of run route-6 in the development tree of
fa3f0d7 (2,545 s, the kit's extra DRC rules left out as a release leaves
them out). The trunk stage had stopped on one trunk; its fallback and the
final stage were run by hand (runs/route-6.rst), so this is not a `make
signoff` on a clean checkout.

.. code-block:: text

   SIGNOFF FAIL gfast_fec (not signed off): 25 passed; failed: routing, drc,
   lvs; open: size; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        42 of 42   setup 0.0746 ns slow, hold 0.0332 ns fast
   PASS  electrical   19 of 19
   PASS  clocks       16 of 16   clock slew 110 ps, skew 0.838 ns
   PASS  ir            2 of 2    0.21% (2.57 mV)
   PASS  antenna, gatesim, equiv, power (101.95 mW), grid, macros, sdc, ...
   OPEN  size         103,500 cells against 93,000 (signoff/pending)
   FAIL  routing      rules/Metal_Spacing/Metal1: 94, rules/Short/Metal1: 194,
                      shorts: 46 (VDD to _143289_ on Metal1 at 629.170 452.400 um, ...)
   FAIL  drc          rule/M1.a: 2, rule/M1.b: 89
   FAIL  lvs          shorts: 12 (VDD and VSS with signal nets)

The own checks on the same database: scan shift simulation and four-state
reset simulation pass (`scripts/scan_shift_sim.py`, `scripts/xprop_sim.py`),
and the rules check fails rule a only, at 99.997% (route-6 record).

Cause of the Metal1 markers
---------------------------

Every marker lies on a hold buffer (``sg13g2_dlygate4sd3_1``) or sized cell
that a closure round placed on the Metal1 wire of a net it did not change,
for example ``hold30982`` under ``_143289_``'s Metal1 segment at (627.3,
452.3) um. The closure rounds route the changed nets with every other net
held as fixed wiring, and the router checks no held shape against a cell,
so it reported no marker (every closure pass ended with 0). A sweep of
every net's Metal1 wires and Via1 pads against the Metal1 pins and
obstructions of the cells of other nets (grown by 0.17 um, just under the
Metal1 spacing) names 49 nets on this database, among them ``_143289_``,
``_143029_`` and ``net13334`` of the markers above. The held routing now
runs that sweep before its first pass and after each antenna repair, and
routes the nets it names with the others.

That first sweep grew the shapes as boxes, so it also named via pads that
face a neighbouring pin corner to corner at a legal 0.22 um. Measured corner
to corner, as the spacing rule measures, the sweep names:

.. code-block:: text

   database                                        nets named
   route-5 routed (router output, 0 violations)        0
   route-6 closure3 (held routing, cells on wires)    33   (_143289_, _143029_, net13334 among them)
   route-6 final after the ECO below                    0

ECO
---

The 49 nets were routed again on the final database with every other net
held (``held_route.py --input final --output trunks``, 293 s: one pass, 0
markers, 0 antenna violations, legality pass, setup 0.075 ns and hold 0.033
ns on its extraction), and the final stage and the GDS were rerun by their
recipes. Sign-off's layout checks were then run again on the repaired
database in a folder of their own (``signoff run ... --only
routing,drc,lvs,antenna,slack,electrical,clocks -j 12 --out
build/signoff/eco``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 150 s
   PASS  lvs          12 of 12 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  electrical   19 of 19 items passed, 1330 s
   PASS  slack        42 of 42 items passed, 1331 s
   PASS  routing      6 of 6 items passed, 1428 s
   PASS  clocks       16 of 16 items passed, 1766 s
   SIGNOFF PARTIAL gfast_fec (not signed off): 7 passed; not run: lock, design, ...

The held routing with the sweep has not yet run through the closure rounds
and the trunk stage of a full build, and the rules check still reads 99.997%
on the repaired database. The other checks of the full run were not repeated
on it; the ECO changed the wires of 49 nets only.
