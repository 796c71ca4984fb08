# gfast_fec

gfast_fec is the upstream Reed-Solomon decoder with retransmission tracking of a
four-line G.fast DPU chip. It deinterleaves the four lines' byte streams in place,
decodes every codeword of G.9701's shortened RS codes in two decoder lanes
(inverse-free Berlekamp-Massey, Chien search, Forney), delivers good DTUs in
sequence order on AXI4-Stream and acknowledges every DTU at a fixed time. It is
one flat block on IHP SG13G2 with eight SRAMs, clocked at 105.984 MHz.

![Routed gfast_fec](doc/layout.png)

The picture is the final database of run signoff-1 (north and south rows of
deinterleave RAMs and reorder banks, the two codeword RAMs in the logic band,
Metal5 in orange), written by `scripts/layout_picture.py`. The strip below it
is a close view of the grid and the reserved Metal5 tracks.

**Status: not signed off.** The RTL is frozen at commit `20f5487`. The whole
flow runs to GDS. The sign-off command has run in full on the routed database
before the ECO (run route-1), and `make signoff` on a clean checkout (run
signoff-1) has built everything to GDS and run most of the sign-off on the
ECO's database; LVS, rtl and DRC had not finished when the session ended. The misses stand in `signoff/pending`.

## Targets and results

Timing, electrical and antenna figures come from run signoff-1, `make
signoff` on a clean clone of commit `4e0e2a8` (the flow's last change). The
checks that run signoff-1 had not finished are taken from run route-1, the
full `signoff run` on the routed database before the ECO stage (see `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 105.984 MHz (9.435 ns) at slow, 1.08 V, 125 C, 5% OCV, 283 ps | setup WNS -0.416 ns at slow with maximum RC, 39 endpoints, TNS -4.275 ns (-0.820 ns before the ECO); met at typical and fast | signoff-1 |
| Hold | slow and fast, 50 ps | met in both modes at every corner (-0.036 ns before the ECO) | signoff-1 |
| Cells | about 31,000 | 80,929 after synthesis without ABC's buffers (sign-off's ceiling 93,000), 97,384 placed cells after routing (route-1) with tree, repair, ties and diodes; the specification corrects the plan to about 81,000 | signoff-1 |
| Outline | 1.6:1, 52% starting utilization | die 3,024.96 x 1,890.00 um (1.6005:1, die_area_um2 5,717,174.4), core 3,004.80 x 1,867.32 um, starting utilization 0.5202, 0.583 after routing and ECO (make clock-figures) | signoff-1 |
| Throughput | 1,600 Mb/s coded (four lines at 400 Mb/s) | 1,600.9 coded, 661.5 delivered (pool refusals, below) | signoff-1 bench |
| Acknowledgment latency | constant, DINT_DELAY + 2N + 40 | exact on every DTU of every passing run | signoff-1 bench |
| Static IR drop | 3% (36 mV) per rail, fed at the TopMetal1 pins | 0.20% (2.4 mV) on VSS, 0.18% on VDD; current density within the LEF limits, worst ratio 0.166 | signoff-1 |
| Power | (workload) | 83.8 mW at typical (internal 65.9, switching 17.9, clock tree 30.0) | route-1 |
| Rules check on the routed database | 100% trunks on Metal4/5, padding, reserved tracks | trunks 98.1% on Metal4/5 (776 pin-access jogs on Metal2/3), 5 padded cells abut an ECO diode, no shape on a reserved track | signoff-1 |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 control | 99.26% lines, 97.45% branches; 28 of 30, 19 of 20 | route-1 |

## What is closed and what is open

Closed at this commit:
- Specification, interface and design review table (`doc/`). Every review
  finding names its test or run.
- Reference model (`model/`): bit-true RS codec, deinterleave addressing,
  tracker rules, and the cycle model that derives the smallest safe DINT_DELAY
  (33,211 cycles for any legal traffic at four lines of 400 Mb/s, the reset
  value), and the Murphi models of the tracker (`make model`).
- Full RTL, frozen at `20f5487`, and the self-checking bench with twelve runs,
  which pass on the RTL and, in sign-off's gate-level check, on the
  synthesized and final netlists.
- Flow to GDS: floorplan, scan replacement, power grid with every fourth
  Metal5 track reserved, placement, eight scan chains stitched by location,
  clock tree with Metal4/Metal5 trunks and a RAM clock lead, global route with
  antenna repair, fill, detailed routing, a timing and antenna ECO on the
  routed database, hand-off views (netlist, DEF, abstract with the reserved
  tracks as obstructions) and GDS.
- Sign-off on the ECO's database (run signoff-1): design, bench, size,
  structure, antenna, grid, crossings, macros, coverage, parasitics, corners,
  mutants, exceptions, constrained, clocks, sdc, gatesim, power, routing,
  equiv and IR drop pass, and every hold item. On the database before the
  ECO (run route-1) LVS, rtl, DRC and goals passed as well.
- Own checks, each seen to fail on a bad input in `tests/cases/`: scan shift
  simulation through all eight chains on the final netlist, four-state reset
  simulation of the RTL, rules check on the routed database, current density
  against the LEF's DC limits, utilization, insertion delay and skew.

Open (each stands in `signoff/pending` or in the specification's Open items):
- Sign-off misses of run signoff-1 (`signoff/pending`): setup at slow by
  0.416 ns on 39 endpoints, slew on the RAM clock gates' test enables (the
  ECO's electrical repair passes over nets that `test_mode` holds constant),
  one RAM output 1.5 fF over its limit, four ECO diodes on blocked layers, and
  no record row yet. Run signoff-1 did not finish LVS, rtl, DRC, goals and
  record before the session ended (DRC alone takes 2.4 hours); LVS, rtl, DRC
  and goals passed on run route-1.
- Rules check: 98.1% of the trunk length on Metal4/Metal5 against 100%, and
  five padded cells abut an ECO diode.
- RAM clock lead of 0.49 ns (lane 0) and 0.40 ns (reorder bank 0) at slow
  on the final database against about 0.7 ns; hold there is met by delay
  cells.
- The reorder pool holds one 478-word slot per line at D = 16, N = 255, so in
  the workload every second DTU is refused and 661.5 of 1,600.9 Mb/s is
  delivered. Releasing a DTU as soon as it is decoded is the planned remedy,
  and the model shows it is not enough on its own.
- Read-out and lane rules that the cycle model found insufficient
  (specification, Open items), and one line at D = 16 back to back above the
  1.6 Gb/s rate sum, which needs a DINT_DELAY of 1,839 against the derived
  1,837.
- Mutants 12, 30 (codeword sequence number, lane 0) and 97 (control) survive;
  both bars are met.
- The block is flat, so flat timing across a hierarchy does not apply. The
  levels check has no hardened block to judge.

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
detailed route, extraction, ECO, hand-off views), runs `signoff run
signoff/gfast_fec.toml` in full, then the own checks, and fails if any step
failed. Its steps are also targets of their own:

| Target | What it runs | Report |
|---|---|---|
| `scan-sim` | `scripts/scan_shift_sim.py`, a pattern through every chain of the final netlist in Icarus | `build/checks/scan/scan_shift.rpt` |
| `xprop-sim` | `scripts/xprop_sim.py`, four-state reset of the RTL, no control output unknown | `build/checks/xprop/` |
| `rules-check` | `scripts/check_manufacturing.py` on the final database | `build/checks/manufacturing.rpt` |
| `current-density` | `scripts/current_density.py` on sign-off's `ir/*.current.csv` | `build/checks/current_density.rpt` |
| `clock-figures` | `scripts/clock_figures.tcl`, one corner per session | `build/checks/clock_slow.rpt`, `clock_fast.rpt` |

Other targets: `make place` (flow to detailed placement), `make model`
(Murphi models). Each flow stage reruns only when the content of its inputs
changes.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| `tb/` | top-level bench |
| `model/` | Python reference and cycle models, Murphi models in `model/murphi/` |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow: `lib/` shared procedures, `gfast_fec/` block settings, floorplan, grid, clock and ECO files, `stages/` one script per stage |
| `scripts/` | floorplan check, layout picture, scan and reset simulations, rules check, current density, clock figures |
| `tests/cases/` | bad inputs that each own check must fail on |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each |
