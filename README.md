# gfast_fec

gfast_fec is the upstream Reed-Solomon decoder with retransmission tracking of a
four-line G.fast DPU chip. It deinterleaves the four lines' byte streams in place,
decodes every codeword of G.9701's shortened RS codes in two decoder lanes
(inverse-free Berlekamp-Massey, Chien search, Forney), delivers good DTUs in
sequence order on AXI4-Stream and acknowledges every DTU at a fixed time. It is
one flat block on IHP SG13G2 with eight SRAMs, clocked at 105.984 MHz.

![Routed gfast_fec](doc/layout.png)

The picture is the final database of run route-17, of the RTL of `3357aef`
(north and south rows of deinterleave RAMs and reorder banks, the two
codeword RAMs in the logic band, Metal5 in orange), written by
`scripts/layout_picture.py`. The strip below it is a close view of the grid
and the reserved Metal5 tracks.

**Status: the RTL is at `3357aef`, which mends the pool's fault at four
lines of 400 Mb/s (design review, sixth and seventh reviews). One `make signoff` of it from an
empty build folder (flow run route-17, sign-off run signoff-12) gives
SIGNOFF PASS with 29 checks, setup +0.0958 ns at slow and hold +0.0268 ns
at fast. The integration notes are not yet renewed from that database, so
it is not released yet, and the notes still describe release 1.1.
Release 1.1, one `make signoff` of `98f982e` (run signoff-11), gives
SIGNOFF PASS with 29 checks, and its database is the one the integration
notes describe.** The mend has the lanes take a line ahead of the oldest
block only when it is critical (below 128 cycles of slack), and otherwise
finish the oldest block first, so the lines behind it are read no faster
than their writers need and the DTUs of a round finish one after another.
With WAIT = 0 no good DTU is refused for room with four lines whose DTUs
end together at D = 15 and 16, nor with the lines held to exactly 400 Mb/s
at D = 15 and 16, starting together or 1/64 period apart
(`+test=fourlines` and `+test=workload`, whose pool points fail on
`506759f` and on `98f982e`), nor in 96 random exact-rate points
(`scripts/pool_sweep.py`). The RTL of `98f982e` (release 1.1) still
refuses such DTUs: 16 of 28 with the DTUs ending together at R = 16 and
the errors at random places, 12 to 22 of 28 at D = 15 and 10 to 20 of 24
at D = 16 at exactly 400 Mb/s. A line beyond the rate sum beside three held
blocks has its last two DTUs late (`held-blocks`, open). Release 1.0 is one
`make signoff` of `821c5b0` (run signoff-7) on the outline of the first RTL
freeze. No ECO script or metal patch exists for any release, so none is
kept in the tree. Layout figures below are those of release 1.1 (run
signoff-11, RTL `98f982e`) unless a row names another run.

## Targets and results

Bench, coverage, mutant and model figures come from runs at this commit, on
the current RTL. Layout figures come from run signoff-11 (flow run route-15,
RTL `98f982e`), the latest release database, unless the last column names
another run (`runs/`). Flow run route-17 of the current RTL ended with setup
+0.096 ns and hold +0.027 ns at fast on the flow's extraction and no router
marker (runs/route-17.rst), and its sign-off run signoff-12 gives SIGNOFF
PASS (runs/signoff.csv; the Clock and Hold rows give its figures).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | four lines at 400 Mb/s, 1,600 Mb/s delivered | 1,600.9 Mb/s delivered, 1,600.9 coded (`+test=workload`); with WAIT = 0 no good DTU refused at any D from 1 to 16, R = 2 and 16, in the steady sweep, nor with the DTUs ending together at D = 15 (R = 2 and 16, errors at the first or at random places) and 16 (`+test=fourlines`), nor held to exactly 400 Mb/s at D = 15 and 16, starting together or 1/64 period apart, with one error, t errors or errors in 30% of the codewords (`+test=workload`), nor in 96 random exact-rate points at D = 7 to 16 (`scripts/pool_sweep.py`, 1 of 96 fails on `506759f`) | bench at this commit |
| Acknowledgment latency | constant, DINT_DELAY + 2N + 40 | exact on every DTU of every passing run; reset DINT_DELAY 34,314 for any legal traffic | bench, `python3 -m model.report --report` |
| Good DTUs behind a gap | wait in the 16 KB buffer | by the capacity rule (specification, Reorder pool and capacity); at four lines with N = 255 one DTU at D = 14 and none at D = 13, 15 and 16 | `--pool`, `--policies` |
| Cells | about 31,000 (sign-off allows 93,000) | 87,519 logic cells (93,004 with ABC's buffers), 111,299 placed with the tree, repair and fill; cell area 2,010,949 um2; the current RTL: 87,104 logic cells, 110,679 placed, cell area 1,999,050 um2 (signoff-12) | signoff-11, signoff-12 |
| Outline | 1.6:1, 52% starting utilization, fixed at RTL freeze | die 3,159.36 x 1,973.16 um (6,233,922.8 um2, limits 6,220,000 to 6,256,000), starting utilization 0.5203 for `cbc34e6`, 0.5239 for `98f982e` and 0.5227 for the current RTL (route-17, the floorplan check allows 0.515 to 0.525 after the freeze); release 1.0: die 3,024.96 x 1,890.00 um, on which the netlist of `cbc34e6` starts at 0.5678 | signoff-11, route-17, signoff-7 |
| Clock | 105.984 MHz at slow with OCV, 283 ps | sign-off: setup +0.1221 ns at slow; current RTL: sign-off +0.0958 ns at slow (signoff-12; flow: routed -0.456 ns, closure rounds +0.111 ns, final +0.096 ns) | signoff-11, signoff-12 |
| Hold | slow and fast | sign-off: +0.0783 ns at slow, +0.0266 ns at fast, both modes; current RTL: sign-off +0.1326 ns at slow, +0.0268 ns at fast, both modes | signoff-11, signoff-12 |
| Static IR drop | 3% per rail | 0.22% (2.61 mV) on VDD, 0.20% on VSS ; current RTL 0.19% (2.30 mV) | signoff-11, signoff-12 |
| Electrical | Liberty limits | met: 19 of 19 items at every corner in both modes; clock slew 72.0 ps (sign-off's clock check passes) | signoff-11 |
| Port registers | skew within 0.5 ns (`clk`), 0.6 ns (`pclk`) in `func` | 0.336 ns and 0.026 ns at slow | signoff-11 |
| Rules check | 100% trunks on Metal4/5, padding, reserved tracks | 100.000% (1,152 trunks, no piece off Metal4 and Metal5); padding and reserved tracks pass | signoff-11 |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 control | lines 99.1%, branches 97.3%; 28 of 30 mutants and 18 of 20 control caught (93.3%, 90.0%); survivors 12, 26, 95 and 96 argued equivalent (below) | `make bench` at this commit |

## What is closed and what is open

Closed at this commit:
- Specification, interface and design review (six reviews, each finding
  with its test or a plain note that none covers it yet) of the current RTL
  (`doc/`).
- Outline derived again from the netlist of `cbc34e6` and fixed as the
  floorplan's settings (specification, Outline and utilization). The
  floorplan check holds it and fails on release 1.0's outline
  (`tests/cases/floorplan_old_outline.py`).
- Block-pin access points: pin access and every router call remove the
  copies they wrote, so the count stays at 464 through the closure rounds
  and the trunk stage (run route-11; before, it doubled with each call).
- Reference model (`model/`): bit-true RS codec, deinterleave addressing,
  tracker rules and the cycle model of the shared pool, whose lanes follow
  the RTL's critical set and line order (74 tests pass at this commit,
  among them four lines at D = 15 ending together within 64 pages and the
  urgency case C that an earlier order overruns). It derives the safe
  DINT_DELAY (34,314 cycles for any legal traffic at four lines of 400 Mb/s,
  the reset value) and the pool's capacity rule. The bound counts up to 8
  stall cycles per codeword on a lane and one correction per 8 cycles on
  each lane, and covers the least values measured on the RTL
  (`python3 -m pytest model`). The Murphi models follow the
  early decision, the stored acknowledgment, the page table and the
  egress's fetch with its next-page lookahead and three-word queue (`make
  model`, 39 checks in 76 min, each seeded bug caught, one counterexample
  fixed in the RTL).
- RTL with the shared pool, refrozen at `cbc34e6`, and the self-checking
  bench (`tb/`), whose new phases fail on the first frozen RTL and pass on
  this one (see the commit of `c6cc5ee`). The give-up stall that the Murphi
  model found has a bench step that fails on the RTL before `46e3b94`.
- Faults of `cbc34e6` mended in the RTL at `5f65b88` and `98f982e`, each
  with a bench phase that fails on the RTL before its mend and passes now
  (design review, fifth review): a reused tag judged with its old due time
  (`+test=tracker`, and `make xprop-sim` for a line's first DTU), lanes held
  to a line with nothing in its rings, idle, disabled or with a DTU open
  (`+test=lanes` and `+test=urgency`, cases A to C), configuration-derived
  values behind stopped line and lane clocks (`+test=control`, starts 0 to
  2 cycles after the enable) and the egress at 2.66 bytes per cycle
  (`+test=fullrate`, 120 beats in 120 cycles).
- Pool at four lines of 400 Mb/s, mended in the RTL at `66ef4f9`,
  `506759f` and `3357aef` (design review, sixth and seventh reviews). On
  `98f982e` four lines whose DTUs end together at D = 15 had 12 of 28 good
  DTUs refused for room (18 of 28 at R = 16), and lines at exactly
  400 Mb/s up to 22 of 28. On `506759f` the DTUs ending together at R = 16
  with errors at random places still had 5 of 28 refused, and the lines at
  exactly 400 Mb/s 12 of 28 at D = 15 and 15 of 24 at D = 16. None is
  refused now (`+test=fourlines`, `+test=workload`; `+test=poolrate`,
  `+test=poolexact` and `+test=poolstart` run the pool points alone).
- Sign-off of the current RTL: one `make signoff` of `3357aef` from an empty
  build folder (run signoff-12, flow run route-17) gives SIGNOFF PASS with
  29 checks, and the own checks pass in the same run: scan shift and
  four-state reset simulations, the rules check (1,061 clock trunks
  100.000% on Metal4 and Metal5), current density and clock figures
  (insertion 3.449 ns mean at slow, on sign-off's parasitics, run again
  after the signoff command; runs/route-17.rst).
- Sign-off of release 1.0: `make signoff` on a clean checkout of `821c5b0`
  gives SIGNOFF PASS with 29 checks (run signoff-7) on the first outline.
- Sign-off of release 1.1: one `make signoff` of `98f982e` from an empty
  build folder (run signoff-11, flow run route-15) gives SIGNOFF PASS with 29
  checks (setup and hold in both modes at slow and fast, electrical limits,
  clocks and port skew, IR drop, DRC, LVS, routing, antennas, equivalence,
  gate-level simulation, power, coverage, mutants, size and the goals), and
  the own checks pass in the same run: scan shift and four-state reset
  simulations, the rules check (1,152 clock trunks 100.000% on Metal4 and
  Metal5, no shape on a reserved track), current density and clock figures
  (insertion 3.382 ns mean at slow). runs/signoff.csv holds its record.
- Clock trunks at the new outline: where a trunk keeps router markers after
  the trunk stage's passes, the fallback takes away every held signal net
  within 20 um of a marker (40 um if markers remain), routes the trunk on
  Metal4 and Metal5 and then those nets on every layer. In run route-13 it
  cleared two trunks with 352 nets taken away (runs/route-12.rst,
  runs/route-13.rst). In runs route-15 and route-16 the trunk stage's own
  passes cleared every marker; in run route-17 the fallback at 20 um
  cleared the last two markers of one trunk with 136 nets taken away.
- Markers against a supply rail in held routing (closure rounds, trunk
  stage, ECO): when such a marker keeps the same nets from one pass to the
  next, the cells of those nets beside it are moved along their row or a row
  up or down and routed again (`flow/stages/held_route.py`). Run route-16
  stopped on such a marker in the ECO stage. The move was tried on run
  route-17's placed database with a marker made by hand; no pass of
  route-17 needed it.
- Reserved tracks: a stage after the ECO routes again every signal net with
  a shape on a block obstruction, which removed the two Metal5 jogs of
  `net20469` that the router had left on reserved tracks (run route-13).
- RAM read registers at the RAM pins by design: the flow holds each one in
  front of its pin through global placement (run place-5).
- RAM clock lead: the lead that each macro's paths allow is given in the
  specification (Open items, Layout, from `scripts/ram_lead.tcl` on run
  route-6's final database).
- Hand-off views (`make handoff`, also built by `make signoff`): GDS, an
  abstract that leaves the reserved Metal5 tracks open with its own check,
  Liberty at three corners (one session each) checked against the port
  budgets, netlists, SPEF, stand-alone SDC and the rules check report, all
  built and checked by run signoff-11 and not committed.

Open (each stands in `signoff/pending` or in the specification's Open items):
- Release of the current RTL (`release-run`): run signoff-12 (`make
  signoff` of `3357aef`, flow run route-17) gives SIGNOFF PASS with 29
  checks, every own check passed in the same run and the hand-off views
  were built, but the integration notes were not renewed from its
  database before this landed. So the current RTL is signed off but not
  released, and the integration notes describe release 1.1's database of
  `98f982e`.
- Egress rate outside a packet: between the packets of DTUs released back
  to back the egress spends 6 cycles (a 17-byte payload, the smallest,
  leaves at 1.42 bytes per cycle), and the pool grants its reads after the
  lanes' writes and corrections of the same bank, so under decoding traffic
  packets have idle cycles (2,050 in the workload run, 7,073 before the
  mend). Pages are then held longer than the capacity figures assume.
- Bench time: the twelve runs take 81 s together (sign-off bench
  check of `make bench` at this commit), over the 40 s that sign-off's note
  asks for, because the reused-tag phase must pass the 17-bit cycle
  counter's wrap (131,072 cycles), `+test=fourlines` ends with six pool
  points and `+test=workload` with eight exact-rate pool points. Gate-level
  simulation and mutants take longer in proportion.
- Waiting room (`waiting-room`): at the standard configuration WAIT must be
  0, because four lines with D = 13, 15 and 16 need 50 to 58 of the pool's
  64 pages at the worst phase, which leaves no room for a whole DTU (at
  D = 14 one line may hold one). The limit is the lanes' 6.0% margin over
  four lines at 400 Mb/s: when four aligned DTUs end together the first
  finishes no sooner than 0.807 of a DTU period, and the other lines must
  by then have decoded about what their next blocks brought (specification,
  Reorder pool and capacity).
- Held blocks (`held-blocks`): a D = 3 line at the full pair rate beside
  three held D = 16 blocks, beyond the rate sum and at a DINT_DELAY that its
  eight tags cap below the bound for that traffic, has its last two DTUs
  late, because the lanes take the three older blocks first and that line
  only when it is critical (`+test=heldblocks`, which fails and is kept out
  of the sign-off runs; in time on `98f982e`, its last DTU late on
  `506759f`). The order is by block age, not by each line's DINT_DELAY.
  With the critical threshold at 64 cycles the same traffic overran 11 of
  12 DTUs, which is why the threshold is 128.
- Due order untested: with the critical threshold at 128 cycles, the lanes
  run's due-order phase has its short line critical, so it is in time from
  the same DINT_DELAY (6) on the RTL and on a copy whose due lines go latest
  first. No bench phase tells the order among due lines apart.
- The worst placement path of a run elsewhere,
  `u_reorder_buffer.discard_stage_line` to `cache_valid[14]`, spends about
  4.6 of its 8.7 ns in fan-out buffers, and both clock pins sit 22 cells
  down the gated `back_clock` tree. It met at every stage of runs route-11
  and route-12, so no fix was made (runs/route-11.rst).
- The closure rounds repair on estimates, not on the extraction they read:
  `repair_design` and `repair_timing` estimate every net again once placement
  estimates are set (specification, Open items, Timing after routing). The
  ECO stage after the trunk stage repairs on the extraction alone.
- Flow time: on this machine kind (route-14 to route-17) every stage takes
  1.6 to 2.2 times as long as in run route-13. Run route-17 took 3 h 54 min
  from an empty folder to the GDS. Run route-15 at 12 flow threads
  took 4 h 40 min from an empty folder to the end of the hand-off views:
  the RTL to a routed database 100 min, the three closure rounds 60, the
  trunk stage 25, the ECO and reserved-track stages 12, sign-off 47 at
  -j 12, and the own checks and hand-off views about 25.
- Mutant survivors of the draw of `make bench` at this commit (28 of 30 and
  18 of 20 control caught), each
  argued equivalent, not proven. No bench phase was found that shows
  survivor 12 at the ports, and its argument has a margin of one cycle that
  rests on reading the RTL. Survivors 26, 95 and 96 are those of the earlier
  draws (27, 94 and 96 at `4967629`). Control survivor 90 (lane 1's
  `first_crit[3]` no longer held back by a critical line 2 that has no
  words in that lane) came back when the critical threshold rose to 128
  cycles, and the lanes run's constants, measured again on the RTL and on
  copies with one order changed, catch it again (the critical-order phase
  now shows it as a late acknowledgment).
  - 12 (bit 2 of `slot_sequence[slot_head]` inverted in lane 0's
    `result_go`, so the guard no longer holds a codeword's result while its
    own last payload write is offered): lane 0 holds a payload word for at
    most 12 cycles from loading it until the pool takes it (10 for a write
    across a page end, one more for a write-back on each part), because its
    writes rank first at the pool and the lookup port. The codeword's search
    ends at least 13 cycles after that load (one payload byte and R >= 2
    check bytes, then R + t + 8 cycles). So the word is always in the pool
    before the result, and `cr_idle` already holds the result until then.
    Probes in all 12 runs of the bench at `4967629` measured at most 10 and
    at least 13 cycles, and were not run again on this bench. The
    mutant also holds a result while lane 0 offers a word of sequence
    number XOR 4, by at most 12 cycles, which no run showed at the ports.
    Lane 1's payload writes rank below lane 0's, so there the guard is
    needed, and no mutant of it was drawn. Each argument's premise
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
  - control 95 (`record_open[6]` of line 0 held high in `failed_next`): the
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
signoff/gfast_fec.toml` in full with the own checks that read only the
flow's database beside it (scan, reset, rules, clock figures), then current
density and the hand-off views, which read its results, and fails if any
step failed. Its steps are also targets of their own:

| Target | What it runs | Report |
|---|---|---|
| `scan-sim` | `scripts/scan_shift_sim.py`, a pattern through every chain of the final netlist in Icarus | `build/checks/scan/scan_shift.rpt` |
| `xprop-sim` | `scripts/xprop_sim.py`, four-state reset of the RTL and one clean DTU after it, no control output unknown | `build/checks/xprop/` |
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
not call. Run route-13, from a clean clone of `3438735`, had the placement
of route-11: its global routing and router results equal route-11's to the
last digit (-0.080 ns after repair, -0.810 ns from the router). Runs need not repeat across machines of the same kind either. A clean `make signoff` of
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
