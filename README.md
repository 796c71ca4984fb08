# gfast_fec

gfast_fec is the upstream Reed-Solomon decoder with retransmission tracking of a
four-line G.fast DPU chip. It deinterleaves the four lines' byte streams in place,
decodes every codeword of G.9701's shortened RS codes in two decoder lanes
(inverse-free Berlekamp-Massey, Chien search, Forney), delivers good DTUs in
sequence order on AXI4-Stream and acknowledges every DTU at a fixed time. It is
one flat block on IHP SG13G2 with eight SRAMs, clocked at 105.984 MHz.

![Routed gfast_fec](doc/layout.png)

The picture is the ECO database of run route-2, of the refrozen RTL (north
and south rows of deinterleave RAMs and reorder banks, the two codeword RAMs
in the logic band, Metal5 in orange, the RAM read registers in rows along
each RAM's pin edge), written by `scripts/layout_picture.py`. The strip below
it is a close view of the grid and the reserved Metal5 tracks.

**Status: not signed off.** The RTL was changed after its first freeze so
that the block carries the full load, and it is frozen again at `cbc34e6`:
a shared reorder pool of 64 pages, DTUs decided as soon as they are decoded,
eight tags per line and the read-out and lane rules of the cycle model. The
workload run delivers 1,600.9 Mb/s (661.5 before). A full sign-off run on
the last database of run route-2 passed DRC, LVS, antenna, placement,
electrical, IR drop, gate-level simulation, equivalence, power and mutants,
and failed setup by 0.377 ns on one read-data endpoint and the clock slew
limit on one clock leaf. The flow has since been changed at those causes:
closure rounds start from the router's output, long clock leaves are split,
nets that the router leaves in violation are routed again, and a trunk
stage routes the clock trunks on Metal4 and Metal5 only. Run route-3 builds
the block with these changes. Its first closure round took setup from
-2.167 to -0.557 ns on seven endpoints with hold met, and its later rounds
had not run when its build cache was lost with the machine. Run route-4
rebuilt the block from the committed files on a new machine and repeated
run route-3's figures exactly through routing (-0.960 ns at global route,
-2.167 ns routed); its closure rounds were still running at this commit,
so no release run has been made. The netlist has 103,502 cells against the
93,000 that sign-off's size check allows, and at the standard configuration
no good DTU can wait behind a gap (both in `signoff/pending`).

## Targets and results

Figures of the rebuilt block come from the bench and model runs at this
commit and from the flow and sign-off runs of `cbc34e6` named in the last
column (`runs/`). Run route-2-final is a full `signoff run` on the last
database of run route-2, whose flow settings have changed since, so it is
not a release run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | four lines at 400 Mb/s, 1,600 Mb/s delivered | 1,600.9 Mb/s delivered, 1,600.9 coded (`+test=workload`); no DTU refused at any D from 1 to 16, R = 2 and 16 (`+test=steady`, `--pool`) | bench at this commit |
| Acknowledgment latency | constant, DINT_DELAY + 2N + 40 | exact on every DTU of every passing run; reset DINT_DELAY 33,255 for any legal traffic | bench, `python3 -m model.report --report` |
| Good DTUs behind a gap | wait in the 16 KB buffer | by the capacity rule (specification, Reorder pool and capacity); none at four lines with D = 13 to 16, N = 255 | `--pool` |
| Cells | about 31,000 (sign-off allows 93,000) | 103,502 after synthesis without ABC's buffers | place-5 |
| Outline | 1.6:1, 52% starting utilization, fixed at RTL freeze | die 3,024.96 x 1,890.00 um (die_area_um2 5,717,174.4), fixed; starting utilization 0.5744 | place-5 |
| Clock | 105.984 MHz at slow with OCV, 283 ps | sign-off: -0.377 ns on one endpoint (`rsp_rdata[0]`), 30,846 of 30,847 met; flow: placement -0.059 ns, tree -0.014 ns, routed -2.779 ns, after two closure rounds -0.377 ns. Run route-3 (wire length limit): routed -2.167 ns, first closure round -0.557 ns (TNS -2.133, seven endpoints) | route-2-final, route-2, route-3 |
| Hold | slow and fast | sign-off: 0.0599 ns (fast), 0.0783 ns (slow), both modes | route-2-final |
| Static IR drop | 3% per rail | 0.20% (2.42 mV) | route-2-final |
| Electrical | Liberty limits | met: every item at every corner in both modes; each RAM output drives its read register alone, 68 um from the pin at most; clock slew 172 ps at typical on one leaf against 150 (sign-off's clock check), split by the closure rounds since | route-2-final, place-5 |
| Rules check | 100% trunks on Metal4/5, padding, reserved tracks | 97.3% on route-2's final database; the trunk stage took a copy of it to 100% with rules b and c passing (patches judged too) | route-2, route-3 |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 control | 99.17% lines, 97.29% branches; 29 of 30 mutants caught, 18 of 20 control, survivors 26, 94 and 96 argued equivalent (below) | route-2-final |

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
  electrical check passes every item on the last database of run route-2
  (run route-2-final).
- Hand-off views (`make handoff`): GDS, an abstract that leaves the reserved
  Metal5 tracks open with its own check, Liberty at three corners checked
  against the port budgets, netlists, SPEF, stand-alone SDC and the rules
  check report. Tried on run signoff-2's database.

Open (each stands in `signoff/pending` or in the specification's Open items):
- Setup of the routed block. Run route-2's chain ended 0.377 ns short on one
  read-data endpoint of the register file (sign-off, run route-2-final).
  Run route-3 starts from -2.167 ns after routing, and its first closure
  round reads -0.557 ns (TNS -2.133 ns, seven endpoints: `rsp_rdata[8]` and
  tracker line 3's `judge_next` and `record_decided`), hold 0.045 ns at
  fast, legal and without antenna violations, where its repair had read
  -0.107 ns on its estimates. Its second and third rounds, the trunk stage
  and the final database had not run at this commit. The gap between global
  route (-0.960 ns) and routing is not explained by the wire capacitance
  estimates, which sampled nets match within 10% (run route-3).
- Size: 103,502 synthesized cells against 93,000.
- Waiting room: at the standard configuration WAIT must be 0.
- Rules check: clock trunks 97.3% on Metal4/Metal5 on route-2's final
  database. The trunk stage, which routes the trunks again with every other
  net held, took a copy of that database to 100% (run route-3), but it has
  not yet run in a full build. The RAM clock lead after the tree is 0.45 to
  1.08 ns at slow (lane 0 0.78, reorder bank 0 0.72) against the planned 0.7.
- Release 1.0: waits for a final database (run route-4 rebuilds run
  route-3's chain; route-3's cache was lost with its machine) and a `make
  signoff` on a clean checkout with the hand-off views.
- Flow time: the RTL to a routed database takes about two hours at 8
  threads, a closure round up to three, and a full sign-off two and a half
  to three, so a verdict from the RTL is longer than one working session
  and rests on the build cache (run route-4). The closure rounds route all
  nets again for each reroute and antenna round; routing only the changed
  nets with every other net held, as the trunk stage does, is not yet in
  them.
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
