# gfast_fec

gfast_fec is the upstream Reed-Solomon decoder with retransmission tracking of a
four-line G.fast DPU chip. It deinterleaves the four lines' byte streams in place,
decodes every codeword of G.9701's shortened RS codes in two decoder lanes
(inverse-free Berlekamp-Massey, Chien search, Forney), delivers good DTUs in
sequence order on AXI4-Stream and acknowledges every DTU at a fixed time. It is
one flat block on IHP SG13G2 with eight SRAMs, clocked at 105.984 MHz.

![Routed gfast_fec](doc/layout.png)

The picture is the final database of run signoff-2 (north and south rows of
deinterleave RAMs and reorder banks, the two codeword RAMs in the logic band,
Metal5 in orange), written by `scripts/layout_picture.py`. The strip below it
is a close view of the grid and the reserved Metal5 tracks.

**Status: not signed off; sign-off is OPEN on one electrical item.** The RTL
is frozen at commit `20f5487`. `make signoff` on a clean clone of commit
`617a651` (run signoff-2) meets setup and hold at every corner in both modes
and passes 27 sign-off checks, DRC and LVS among them. The one open item is a
RAM output's capacitance (67.46 fF against 64 fF), which stands in
`signoff/pending`. The project's rules check still fails on the clock trunks
(98.1% on Metal4/Metal5 against 100%). The commit after the run (`d4b4963`)
changes the closure rounds to buffer the RAM outputs near their limit; that
change has run only in a trial form (run closure-1), and the whole `make
signoff` of it is still to run.

## Targets and results

The figures come from run signoff-2 (see `runs/`), `make signoff
SIGNOFF_ARGS=--record` on a clean clone of `617a651`, whose build folder
kept the stages up to the ECO from run signoff-1 because their inputs are
unchanged.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 105.984 MHz (9.435 ns) at slow, 1.08 V, 125 C, 5% OCV, 283 ps | setup met by 0.045 ns at slow with maximum RC (-0.820 ns from the router, -0.416 ns after the ECO); met at typical and fast | signoff-2 |
| Hold | slow and fast, 50 ps | met in both modes at every corner, 0.062 ns at fast | signoff-2 |
| Cells | about 31,000 | 80,929 after synthesis without ABC's buffers (sign-off's ceiling 93,000), 97,664 placed cells after routing with tree, repair, ties and diodes; the specification corrects the plan to about 81,000 | signoff-2 |
| Outline | 1.6:1, 52% starting utilization | die 3,024.96 x 1,890.00 um (1.6005:1, die_area_um2 5,717,174.4), core 3,004.80 x 1,867.32 um, starting utilization 0.5202, 0.583 after routing (make clock-figures) | signoff-2 |
| Throughput | 1,600 Mb/s coded (four lines at 400 Mb/s) | 1,600.9 coded, 661.5 delivered (pool refusals, below) | signoff-2 bench |
| Acknowledgment latency | constant, DINT_DELAY + 2N + 40 | exact on every DTU of every passing run | signoff-2 bench |
| Static IR drop | 3% (36 mV) per rail, fed at the TopMetal1 pins | 0.20% (2.4 mV) on VSS, 0.18% (2.2 mV) on VDD; current density within the LEF limits, worst ratio 0.166 | signoff-2 |
| Power | (workload) | 83.8 mW at typical (internal 65.9, switching 17.9, clock tree 30.0) | signoff-2 |
| Electrical | Liberty limits at every corner | slew met; one RAM output (lane 0, `A_DOUT[16]`) at 67.46 fF against 64 fF | signoff-2 |
| Rules check on the routed database | 100% trunks on Metal4/5, padding, reserved tracks | trunks 98.1% on Metal4/5 (777 pin-access jogs on Metal2/3), every padded cell padded, no shape on a reserved track | signoff-2 |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 control | 99.26% lines, 97.45% branches; 30 of 30, 19 of 20 | signoff-2 |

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
  synthesized and final netlists. The lanes run orders a codeword's report
  behind payload writes whose counts differ in one bit, which catches the
  mutants that survived run signoff-1.
- Flow to GDS: floorplan, scan replacement, power grid with every fourth
  Metal5 track reserved, placement, eight scan chains stitched by location,
  clock tree with Metal4/Metal5 trunks and a RAM clock lead, global route with
  antenna repair, fill, detailed routing, an ECO and two closure rounds on the
  routed database, hand-off views (netlist, DEF, abstract with the reserved
  tracks as obstructions) and GDS.
- Sign-off (run signoff-2): every check passes but electrical, including
  setup and hold at every corner in both modes, DRC, LVS, rtl, equiv,
  gatesim, antenna, placement legality, crossings, IR drop, power, coverage
  and mutants. The run's figures are recorded in `runs/signoff.csv`.
- Own checks, each seen to fail on a bad input in `tests/cases/`: scan shift
  simulation through all eight chains on the final netlist, four-state reset
  simulation of the RTL, rules check on the routed database, current density
  against the LEF's DC limits, utilization, insertion delay and skew.

Open (each stands in `signoff/pending` or in the specification's Open items):
- Electrical: lane 0's RAM output `A_DOUT[16]` drives a flop 269 um away at
  67.46 fF against 64 fF (`signoff/pending`). repair_design judges that net
  by its placement estimate, which misses the router's detour. From
  `d4b4963` the closure rounds buffer every driver with less than 20% of its
  limit left on the extracted wires (13 RAM outputs on run signoff-2's
  database). A trial that buffered violators only (run closure-1) closed
  `A_DOUT[16]` and left `A_DOUT[18]` at 64.25 fF, and the new rule has not yet
  run through the flow.
- Rules check: 98.1% of the trunk length on Metal4/Metal5 against 100%. The
  rest are the detailed router's pin-access jogs on Metal2 and Metal3.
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
- Control mutant 97 survives. It adds staging writes only in a line's last
  column, which the next DTU overwrites before any read, so no port can show
  it (argued from the RTL and checked by simulation, not proven formally).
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
detailed route, extraction, ECO, two closure rounds, hand-off views), runs `signoff run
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
| `flow/` | Tcl flow: `lib/` shared procedures, `gfast_fec/` block settings, floorplan, grid, clock, ECO and closure files, `stages/` one script per stage |
| `scripts/` | floorplan check, layout picture, scan and reset simulations, rules check, current density, clock figures |
| `tests/cases/` | bad inputs that each own check must fail on |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each |
