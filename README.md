# gfast_fec

gfast_fec is the upstream Reed-Solomon decoder with retransmission tracking of a
four-line G.fast DPU chip. It deinterleaves the four lines' byte streams in place,
decodes every codeword of G.9701's shortened RS codes in two decoder lanes
(inverse-free Berlekamp-Massey, Chien search, Forney), delivers good DTUs in
sequence order on AXI4-Stream and acknowledges every DTU at a fixed time. It is
one flat block on IHP SG13G2 with eight SRAMs, clocked at 105.984 MHz.

![Routed gfast_fec](doc/layout.png)

The picture is the final database of run route-6, of the refrozen RTL (north
and south rows of deinterleave RAMs and reorder banks, the two codeword RAMs
in the logic band, Metal5 in orange), written by `scripts/layout_picture.py`.
The strip below it is a close view of the grid and the reserved Metal5 tracks.

**Status: not signed off.** The RTL was changed after its first freeze so
that the block carries the full load, and it is frozen again at `cbc34e6`.
The workload run delivers 1,600.9 Mb/s (661.5 before). Run route-6 built the
flow of `9c271b4` and `fa3f0d7` and is the first of this RTL to meet setup
and hold after routing: +0.075 ns at slow and 0.033 ns hold at fast on the
flow's extraction of its final database. Two changes made that possible.
Repair now runs again on the parasitics of the global routes and slews are
held to 40% of the kit's limit before routing, which took the routed start
from -2.167 to -0.927 ns (run route-5 has the cause). And the closure rounds
route only the nets that they change, with every other net held, so a round
takes about 20 minutes instead of three hours. A full sign-off run on
route-6's final database (run signoff-3) passed 25 checks, slack,
electrical, clocks, IR drop, equivalence and gate-level simulation among
them, and failed DRC, LVS and the routing check on Metal1: cells that the
closure rounds had placed stood on wires of nets that the rounds held. The
held routing now finds such nets and routes them again (`93a8de6`, its
sweep corrected since). Done as an ECO on that database (49 nets), it passed sign-off's routing, DRC, LVS, antenna,
slack, electrical and clock checks. The repaired chain has not yet run from the
RTL in one `make signoff`, so there is no release run.
Still open: 103,502 cells against the 93,000 that sign-off's size check
allows, no room for a good DTU behind a gap at the standard configuration,
and one 5 um clock trunk that is routed on Metal2 (rules check 99.997%), all
in `signoff/pending`.

## Targets and results

Figures of the rebuilt block come from the bench and model runs at this
commit and from the flow and sign-off runs of `cbc34e6` named in the last
column (`runs/`). Run signoff-3 is a full `signoff run` on the final
database of run route-6, whose last stages were run by hand, so it is not a
release run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | four lines at 400 Mb/s, 1,600 Mb/s delivered | 1,600.9 Mb/s delivered, 1,600.9 coded (`+test=workload`); no DTU refused at any D from 1 to 16, R = 2 and 16 (`+test=steady`, `--pool`) | bench at this commit |
| Acknowledgment latency | constant, DINT_DELAY + 2N + 40 | exact on every DTU of every passing run; reset DINT_DELAY 33,255 for any legal traffic | bench, `python3 -m model.report --report` |
| Good DTUs behind a gap | wait in the 16 KB buffer | by the capacity rule (specification, Reorder pool and capacity); none at four lines with D = 13 to 16, N = 255 | `--pool` |
| Cells | about 31,000 (sign-off allows 93,000) | 103,502 after synthesis without ABC's buffers | place-5 |
| Outline | 1.6:1, 52% starting utilization, fixed at RTL freeze | die 3,024.96 x 1,890.00 um (die_area_um2 5,717,174.4), fixed; starting utilization 0.5744 | place-5 |
| Clock | 105.984 MHz at slow with OCV, 283 ps | sign-off: setup met by 0.0746 ns at slow (every item of both modes); flow: placement -0.034 ns, tree -0.050 ns, global route -0.027 ns after its repair, routed -0.927 ns, closure rounds -0.306 and +0.075 ns | signoff-3, route-6 |
| Hold | slow and fast | sign-off: 0.0332 ns (fast), 0.0970 ns (slow), both modes | signoff-3 |
| Static IR drop | 3% per rail | 0.21% (2.57 mV) | signoff-3 |
| Electrical | Liberty limits | met: every item at every corner in both modes; clock slew 110 ps (sign-off's clock check passes) | signoff-3 |
| Rules check | 100% trunks on Metal4/5, padding, reserved tracks | 99.997% (6.6 um of one 5 um gate-to-buffer trunk on Metal2); padding and reserved tracks pass | route-6 |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 control | 99.17% lines, 97.29% branches; 29 of 30 mutants caught, 18 of 20 control, survivors 26, 94 and 96 argued equivalent (below) | signoff-3 |

## What is closed and what is open

Closed at this commit:
- Specification, interface, design review (three reviews, each finding with
  its test or a plain note that none covers it yet), and integration notes
  for the chip team (`doc/`).
- Reference model (`model/`): bit-true RS codec, deinterleave addressing,
  tracker rules and the cycle model of the shared pool. It derives the safe
  DINT_DELAY (33,255 cycles for any legal traffic at four lines of 400 Mb/s,
  the reset value) and the pool's capacity rule. The Murphi models follow the
  early decision, the stored acknowledgment and the page table (`make model`,
  each seeded bug caught, one counterexample fixed in the RTL).
- RTL with the shared pool, refrozen at `cbc34e6`, and the self-checking
  bench (`tb/`), whose new phases fail on the first frozen RTL and pass on
  this one (see the commit of `c6cc5ee`). The give-up stall that the Murphi
  model found has a bench step that fails on the RTL before `46e3b94`.
- RAM read registers at the RAM pins by design: the flow holds each one in
  front of its pin through global placement (run place-5), and sign-off's
  electrical check passes every item on run route-6's final database (run
  signoff-3).
- Setup, hold, electrical limits, clock figures, IR drop, antennas,
  equivalence, gate-level simulation and power on run route-6's final
  database (run signoff-3): setup 0.0746 ns at slow, hold 0.0332 ns at fast.
- RAM clock lead: the lead that each macro's paths allow is given in the
  specification (Open items, Layout, from `scripts/ram_lead.tcl` on run
  route-6's final database); every RAM meets it.
- Hand-off views (`make handoff`): GDS, an abstract that leaves the reserved
  Metal5 tracks open with its own check, Liberty at three corners checked
  against the port budgets, netlists, SPEF, stand-alone SDC and the rules
  check report. Tried on run signoff-2's database.

Open (each stands in `signoff/pending` or in the specification's Open items):
- Size: 103,502 synthesized cells against 93,000.
- Waiting room: at the standard configuration WAIT must be 0.
- Rules check: clock trunks 99.997% on Metal4/Metal5 on run route-6's final
  database. One trunk, from line 1's clock gate to a buffer 5 um away, kept a
  Metal4 spacing marker through four router passes on Metal4 and Metal5
  alone, so the trunk stage routed it on every layer (6.6 um on Metal2).
  Rules b and c pass.
- How route-6's final database was made: the trunk stage ran under `make`
  and stopped on that trunk's marker; its fallback on every layer
  (`flow/stages/trunk_fallback.py`, committed in `fa3f0d7`) was run by hand
  on the stage's work folder, and the final stage and the GDS by their
  recipes. The ECO of the 49 blocked nets was run by hand in the same way
  (run signoff-3). A `make signoff` on a clean checkout, which release 1.0
  needs, has not run, and the closure rounds and trunk stage with the
  sweep for blocked nets have not run in a full build.
- Hand-off views of route-6's final database: not built, because `make
  handoff` takes the GDS that a full sign-off run judged, and run
  signoff-3's full run judged the database before the ECO.
- Flow time: the RTL to a routed database takes about 65 minutes at 8
  threads on this machine, the three closure rounds about 45, the trunk
  stage about 40 with its fallback, and a sign-off run about 45 minutes at
  -j 10 (2,545 s in run signoff-3), so a verdict from the RTL now fits a
  working session. Placement takes 17 minutes, most of it in setup repair.
- Mutant survivors of the draw of `cbc34e6` (29 of 30 and 18 of 20 control
  caught in a sign-off run at -j 2 with the bench of `fbb440e`). The three
  survivors are argued equivalent, with bench probes as support, not proof:
  - 26 (`record_tainted` of line 2 with the owed count forced to zero): a
    record opens only two cycles after the deinterleaver saw its tag free
    with no reports owed, and an owed count rises only when a DTU ends on
    the same tag, so the count is zero whenever a record opens. Of 1,402
    record opens in the twelve bench runs none was tainted.
  - control 94 (`record_open[6]` of line 0 held high in `failed_next`): the
    value is stored only while the record is open and used only when it
    enters a decision, and a record that enters a decision is open in that
    cycle. 174 reports reached closed records in the bench, and none fed a
    decision.
  - control 96 (`!at_last_column` held high in line 2's `stage_write`): the
    extra write falls in the last, unpaired even column, which no staging
    read of that block follows, and the next DTU writes every entry of
    column 0 before column 1 is read. None of 300,975 staging reads in the
    bench returned such a write.

## Building and testing

Tools the project needs: `signoff` (the sign-off command installed on the
machine, which judges every check), Verilator 5, Yosys with `read_slang`,
OpenROAD, KLayout's Python module, Python 3 with pytest, and the IHP SG13G2 kit
in `$PDK_ROOT`. `rumur` (Debian package) is needed for `make model` only.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/gfast_fec.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its checks
(unconstrained endpoints, names that match nothing, illegal macros, unconnected
supplies), `signoff run --early` on the placed database, and
`scripts/check_floorplan.py` on the placed design.

`make signoff` is the whole sign-off, outside CI. It builds the flow to GDS
(`make gds`: synthesis to placement, scan stitching, clock tree, global and
detailed route, extraction, three closure rounds, the trunk stage, hand-off views), runs `signoff run
signoff/gfast_fec.toml` in full, then the own checks, and fails if any step
failed. Its steps are also targets of their own:

| Target | What it runs | Report |
|---|---|---|
| `scan-sim` | `scripts/scan_shift_sim.py`, a pattern through every chain of the final netlist in Icarus | `build/checks/scan/scan_shift.rpt` |
| `xprop-sim` | `scripts/xprop_sim.py`, four-state reset of the RTL, no control output unknown | `build/checks/xprop/` |
| `rules-check` | `scripts/check_manufacturing.py` on the final database | `build/checks/manufacturing.rpt` |
| `current-density` | `scripts/current_density.py` on sign-off's `ir/*.current.csv` | `build/checks/current_density.rpt` |
| `clock-figures` | `scripts/clock_figures.tcl`, one corner per session | `build/checks/clock_slow.rpt`, `clock_fast.rpt` |
| `handoff` | every hand-off view from the final database, with the abstract and Liberty checks and the rules report | `build/handoff/` |

Other targets: `make place` (flow to detailed placement), `make model`
(Murphi models), `make abstract-check-selftest` (the abstract check rejects
`tests/cases/abstract_bad.lef`). Each flow stage reruns only when the content of its inputs
changes.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| `tb/` | top-level bench |
| `model/` | Python reference and cycle models, Murphi models in `model/murphi/` |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow: `lib/` shared procedures, `gfast_fec/` block settings, floorplan, grid, clock, route and closure files, `stages/` one script per stage (the trunk stage in OpenROAD's Python) |
| `scripts/` | floorplan check, layout picture, scan and reset simulations, rules check, current density, clock figures |
| `tests/cases/` | bad inputs that each own check must fail on |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each |
