# gfast_fec

gfast_fec is the upstream Reed-Solomon decoder with retransmission tracking of a
four-line G.fast DPU chip. It deinterleaves the four lines' byte streams in place,
decodes every codeword of G.9701's shortened RS codes in two decoder lanes
(inverse-free Berlekamp-Massey, Chien search, Forney), delivers good DTUs in
sequence order on AXI4-Stream and acknowledges every DTU at a fixed time. It is
one flat block on IHP SG13G2 with eight SRAMs, clocked at 105.984 MHz.

![Routed gfast_fec](doc/layout.png)

The picture is the final database of run route-10, the release build (north
and south rows of deinterleave RAMs and reorder banks, the two codeword RAMs
in the logic band, Metal5 in orange), written by `scripts/layout_picture.py`.
The strip below it is a close view of the grid and the reserved Metal5 tracks.

**Status: release 1.0 is the released build. Release 1.1, at the outline
of the refrozen RTL, is not signed off.** Release 1.0 is one `make signoff` of
`821c5b0` (run signoff-7, flow run route-10, SIGNOFF PASS with every own
check and hand-off view), built on the outline of the first RTL freeze (die
3,024.96 x 1,890.00 um), which the specification's limits no longer accept.
The outline is now derived from the netlist of `cbc34e6` (die 3,159.36 x
1,973.16 um, starting utilization 0.5203). At that outline, run signoff-8
(flow run route-12, from `f349d9b` up to the closure rounds and `d33b543`
from the trunk stage on) gives SIGNOFF PASS with 29 checks: setup +0.0291 ns
at slow, hold +0.0559 ns at fast, port skew 0.497 ns of 0.5, IR 0.19%,
power 100.87 mW. Its own rules check fails: two clock trunks keep router
markers on Metal4 and Metal5, and the fallback routes them with 140.9 um and
3 patches on Metal1 to Metal3 (99.931% on the trunk layers,
`signoff/pending`, `trunk-layers`). Its other own checks and every hand-off
view passed. The RTL is frozen at `cbc34e6`. The figures below are those
of release 1.0 unless a row names run signoff-8.

## Targets and results

Figures come from the bench and model runs at this commit and from the
release run signoff-7 (flow run route-10 of `821c5b0`, RTL `cbc34e6`) unless
the last column names another run (`runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | four lines at 400 Mb/s, 1,600 Mb/s delivered | 1,600.9 Mb/s delivered, 1,600.9 coded (`+test=workload`); no DTU refused at any D from 1 to 16, R = 2 and 16, in the bench's and `--pool`'s phases (`+test=steady`); the cycle model refuses good DTUs at D = 15 and 16 with each line at exactly 400 Mb/s (`--policies`, open) | bench at this commit, model |
| Acknowledgment latency | constant, DINT_DELAY + 2N + 40 | exact on every DTU of every passing run; reset DINT_DELAY 33,255 for any legal traffic | bench, `python3 -m model.report --report` |
| Good DTUs behind a gap | wait in the 16 KB buffer | by the capacity rule (specification, Reorder pool and capacity); none at four lines with D = 13 to 16, N = 255 | `--pool` |
| Cells | about 31,000 (sign-off allows 93,000) | 86,308 after synthesis without ABC's buffers (103,502 with the area script, place-5) | signoff-7 |
| Outline | 1.6:1, 52% starting utilization, fixed at RTL freeze | release 1.0: die 3,024.96 x 1,890.00 um, on which the netlist of `cbc34e6` starts at 0.5678; now die 3,159.36 x 1,973.16 um (6,233,922.8 um2, limits 6,220,000 to 6,256,000), starting utilization 0.5203 | signoff-7, signoff-8 |
| Outline at `cbc34e6`, sign-off | all checks | SIGNOFF PASS, setup +0.0291 ns at slow, hold +0.0559 ns at fast, port skew 0.497 ns, clock slew 128.6 ps, IR 0.19% (2.339 mV), power 100.87 mW, wire 7.122 m; rules check fails (trunks 99.931% on Metal4 and Metal5) | signoff-8 |
| Clock | 105.984 MHz at slow with OCV, 283 ps | sign-off: setup +0.0727 ns at slow; flow: routed -0.598 ns, closure rounds -0.071, +0.073 ns, ECO +0.073 ns | signoff-7, route-10 |
| Hold | slow and fast | sign-off: +0.0739 ns at slow, +0.0489 ns at fast, both modes | signoff-7 |
| Static IR drop | 3% per rail | 0.34% (4.111 mV) | signoff-7 |
| Electrical | Liberty limits | met: 19 of 19 items at every corner in both modes; clock slew 78.3 ps (sign-off's clock check passes) | signoff-7 |
| Rules check | 100% trunks on Metal4/5, padding, reserved tracks | 100.000% (1,202 trunks, no piece off Metal4 and Metal5); padding and reserved tracks pass | signoff-7 |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 control | sign-off's coverage passes; 29 of 30 mutants and 18 of 20 control caught (96.7%, 90.0%), survivors 26, 94 and 96 argued equivalent (below) | signoff-7 |

## What is closed and what is open

Closed at this commit:
- Specification, interface, design review (four reviews, each finding with
  its test or a plain note that none covers it yet), and integration notes
  for the chip team with the figures of release 1.0's database (`doc/`).
- Outline derived again from the netlist of `cbc34e6` and fixed as the
  floorplan's settings (specification, Outline and utilization). The
  floorplan check holds it and fails on release 1.0's outline
  (`tests/cases/floorplan_old_outline.py`).
- Block-pin access points: pin access and every router call remove the
  copies they wrote, so the count stays at 464 through the closure rounds
  and the trunk stage (run route-11; before, it doubled with each call).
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
- Sign-off: `make signoff` on a clean checkout of `821c5b0` gives SIGNOFF
  PASS with 29 checks (run signoff-7): setup and hold in both modes at slow
  and fast, electrical limits, clocks and port skew, IR drop, DRC, LVS,
  routing, antennas, equivalence, gate-level simulation, power, coverage,
  mutants, size and the goals. The own checks pass in the same run: scan
  shift and four-state reset simulations, the rules check (clock trunks
  100.000% on Metal4 and Metal5), current density and clock figures.
- RAM read registers at the RAM pins by design: the flow holds each one in
  front of its pin through global placement (run place-5).
- RAM clock lead: the lead that each macro's paths allow is given in the
  specification (Open items, Layout, from `scripts/ram_lead.tcl` on run
  route-6's final database).
- Hand-off views (`make handoff`, also built by `make signoff`): GDS, an
  abstract that leaves the reserved Metal5 tracks open with its own check,
  Liberty at three corners (one session each) checked against the port
  budgets, netlists, SPEF, stand-alone SDC and the rules check report, all
  built and checked by the release run signoff-7 and not committed.

Open (each stands in `signoff/pending` or in the specification's Open items):
- Clock trunks at the outline of `cbc34e6` (`trunk-layers`): in runs
  route-11 and route-12 the same two trunks keep router markers on Metal4
  and Metal5, a notch at the input pin of `clkbuf_4_4_0_back_clock` and
  `clknet_1_1_2_clk_regs` against lane 0's RAM `VSS` pin at its corner. The
  fallback routes them on every layer (140.9 um off the trunk layers, run
  signoff-8), so release 1.1 is not signed off. Keeping Metal5 off the
  macros during the trunk passes did not help (runs/route-12.rst).
- Waiting room (`waiting-room`): at the standard configuration WAIT must be
  0, because four lines with D = 13 to 16 need 54 to 64 of the pool's 64
  pages. The limit is the lanes' 6.0% margin over four lines at 400 Mb/s:
  when four aligned DTUs end together the first finishes no sooner than 0.807
  of a DTU period, and the pool then holds at least 51 to 55 pages at D = 15
  and 16 whatever the read-out order (specification, Reorder pool and
  capacity). In the cycle model no read-out or lane order leaves room for a
  whole DTU at D = 16 (14 pages left against 15 at best).
- Pool at exactly 400 Mb/s (`pool-exact-rate`): with each line held to
  exactly 400 Mb/s and aligned or paired starts, the built rules need 65 to
  68 pages at D = 15 and 16, and the model refuses 5 of 28 good DTUs at
  D = 15 and 10 of 24 at D = 16, R = 2, with WAIT = 0. The capacity rule's
  steady need was measured at other phases and is too small there.
- The worst placement path of a run elsewhere,
  `u_reorder_buffer.discard_stage_line` to `cache_valid[14]`, spends about
  4.6 of its 8.7 ns in fan-out buffers, and both clock pins sit 22 cells
  down the gated `back_clock` tree. It met at every stage of runs route-11
  and route-12, so no fix was made (runs/route-11.rst).
- The closure rounds repair on estimates, not on the extraction they read:
  `repair_design` and `repair_timing` estimate every net again once placement
  estimates are set (specification, Open items, Timing after routing). The
  ECO stage after the trunk stage repairs on the extraction alone.
- Flow time (run route-10, 8 threads): the RTL to a routed database about
  53 minutes, the three closure rounds about 37, the trunk stage 16, the ECO
  13, sign-off 21 at -j 12, own checks and hand-off views about 10. At the
  new outline (run route-12, beside another run) the routed database took
  71 minutes, the closure rounds 58, the trunk stage 31 with its fallback,
  the ECO 11 and sign-off 27.
- Mutant survivors of the draw of `cbc34e6` (29 of 30 and 18 of 20 control
  caught; the draw is the same with the assertions below in the RTL). The
  three survivors are argued equivalent, not proven. Each argument's premise
  is an assertion in the RTL, which every bench run checks and which the
  flow's synthesis drops (its netlist keeps the same digest). No premise
  failed in any bench run. A copy made by
  `tests/cases/assertion_premise_broken.py` breaks each premise, and its
  assertion then fails (copies 1 to 4).
  - 26 (`record_tainted` of line 2 with the owed count forced to zero): a
    record opens only two cycles after the deinterleaver saw its tag free
    with no reports owed, and an owed count rises only when a DTU ends on
    the same tag, so the count is zero whenever a record opens (assertion
    "nothing owed at open", `rtl/dtu_line.sv`). The bench never reuses a tag
    that still owes reports, so this assertion has nothing to catch in the
    passing runs, and its failing copy forces the count rather than
    breaking the tag rule.
  - control 94 (`record_open[6]` of line 0 held high in `failed_next`): the
    value is stored only while the record is open and used only when it
    enters a decision, and a record that enters a decision is open in that
    cycle (assertion "decisions take open records", `rtl/dtu_line.sv`).
  - control 96 (`!at_last_column` held high in line 2's `stage_write`): the
    extra write falls in the last, unpaired even column, which no staging
    read of that block follows, and the next DTU writes every entry of
    column 0 before column 1 is read (assertion "skipped entries never
    read", `rtl/dint_line.sv`, with one mark per staging entry in a block
    that synthesis leaves out). Its check on the staged read fails in 7 of
    12 runs on broken copy 3, and its check on a queued first unit (D of 1
    or 2) in 4 of 12 on copy 4.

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
detailed route, extraction, three closure rounds, the trunk stage, the hold and setup ECO on the extraction, hand-off views), runs `signoff run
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

Every flow stage pins its thread count (`FLOW_THREADS`, 8 by default).
Runs route-9 and route-10, on one machine, gave the same digests of
`synth.v`, `scan.v` and every database. That is not assured even on one
machine: runs route-11 and route-12, on one machine with the same netlist
and the same settings, parted at detailed placement, where 4 of about
105,000 cells took another orientation (placement timing the same to the
last digit, global route after repair -0.080 against -0.128 ns). Their
stage library differed only in the text of a procedure that placement does
not call. Runs need not repeat across machines of the same kind either. A clean `make signoff` of
`21e704e` on another such machine, at 8 flow threads, gave SIGNOFF PASS with
30 checks in 218 minutes. It matched route-10 through global routing
(placement -0.246 ns, tree -0.030 ns, global route -1.083 ns before repair)
and parted at detailed routing (router output -0.600 ns against -0.598 ns).
It ended at setup +0.1107 ns at slow, hold +0.0489 ns at fast and
1,995,495 um2 of cells, against route-10's +0.0727 ns, +0.0489 ns and
1,995,546 um2. So the figures up to global routing repeat across machines,
and the router's result and all after it move by some hundredths of a
nanosecond. That run's records are not in `runs/`.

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
