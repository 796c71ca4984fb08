# gfast_fec

gfast_fec is the upstream Reed-Solomon decoder with retransmission tracking of a
four-line G.fast DPU chip. It deinterleaves the four lines' byte streams in place,
decodes every codeword of G.9701's shortened RS codes in two decoder lanes
(inverse-free Berlekamp-Massey, Chien search, Forney), delivers good DTUs in
sequence order on AXI4-Stream and acknowledges every DTU at a fixed time. It is
one flat block on IHP SG13G2 with eight SRAMs, clocked at 105.984 MHz.

![Placed gfast_fec](doc/layout.png)

The picture is the placed database of run place-3 (north and south rows of
deinterleave RAMs and reorder banks, the two codeword RAMs in the logic band),
written by `scripts/layout_picture.py`.

**Status: not signed off.** The design has reached placement. Clock tree,
routing, GDS and the full `signoff` run are the next stage.

## Targets and results

Flow figures come from run place-3, the CI flow on a clean clone of commit
`51414a9`. Bench figures come from `signoff run --only lock,design,bench,mutants`
on the commit that carries this README; the RTL and flow are the same as in
`51414a9`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 105.984 MHz (9.435 ns) at slow, 1.08 V, 125 C, 5% OCV, 283 ps | setup WNS -0.212 ns, TNS -1.860 ns after placement with repair, ideal clocks (within 5% of the period) | place-3 |
| Hold | slow and fast, 50 ps | not measured (no clock tree) | |
| Cells | about 31,000 | 80,890 without ABC's buffers, 12,320 flops; the specification corrects the plan to about 81,000 | place-3 |
| Outline | 1.6:1, 52% starting utilization | die 3,025.44 x 1,890.00 um (1.6008:1), core 3,005.28 x 1,867.32 um, starting utilization 0.5203 | place-3 |
| Throughput | 1,600 Mb/s coded (four lines at 400 Mb/s) | 1,600.9 coded, 661.5 delivered (pool refusals, below) | bench workload |
| Acknowledgment latency | constant, DINT_DELAY + 2N + 40 | exact on every DTU of every passing run | bench |
| Static IR drop | 3% (36 mV) per rail | not measured | |
| Rules check on the routed database | 100% trunks on Metal4/5, padding, reserved tracks | not run (no routed database); padding and reserved tracks are applied and checked at placement | place-3 |

## What is closed and what is open

Closed at this commit:
- Specification, interface and design review table (`doc/`), with the plan's
  figures replaced by measured ones.
- Reference model (`model/`): bit-true RS codec, deinterleave addressing, tracker
  rules, and the cycle model that derives the smallest safe DINT_DELAY
  (33,211 cycles for any legal traffic at four lines of 400 Mb/s).
- Murphi models of the retransmission messages and of the tracker pipeline
  (`make model`), which pass and catch their seeded bugs.
- Full RTL at the planned architecture, and the self-checking bench with
  eleven runs, all of which pass in about 28 s.
- Constraints for `func` and `shift`, and the flow through placement: floorplan
  from the data flow, scan replacement, power grid with every fourth Metal5 track
  reserved, padding from the kit's LEF, placement with timing repair.

Open (each stands in `signoff/pending` or in the specification's Open items):
- The reorder pool holds one 478-word slot per line at D = 16, N = 255, so in
  the workload every second DTU is refused and 661.5 of 1,600.9 Mb/s is
  delivered. Releasing a DTU as soon as it is decoded is the planned remedy,
  and the model shows it is not enough on its own.
- Read-out and lane rules that the cycle model found insufficient, with the
  bench runs they fail (specification, Open items).
- Mutants are in CI: 25 of 30 caught (bar 26) and 19 of 20 in control logic.
  The five survivors change only a cycle of the lane's timing that no run
  reaches yet. Coverage joins CI at RTL freeze.
- Clock tree, routing, GDS, the full `signoff` run, IR drop and the rules check
  on the routed database (`make signoff` builds only to placement so far).
- The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

Tools the project needs: `signoff` (the sign-off command installed on the
machine, which judges every check), Verilator 5, Yosys with `read_slang`,
OpenROAD, KLayout's Python module, Python 3 with pytest, and the IHP SG13G2 kit
in `$PDK_ROOT`. `rumur` (Debian package) is needed for `make model` only.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/gfast_fec.toml --only
lock,design,bench`, the flow through placement with its checks (unconstrained
endpoints, names that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed database, and `scripts/check_floorplan.py`
on the placed design. Other targets: `make place` (flow to detailed placement),
`make model` (Murphi models), `make signoff` (the whole sign-off, outside CI).

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| `tb/` | top-level bench |
| `model/` | Python reference and cycle models, Murphi models in `model/murphi/` |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow: `lib/` shared procedures, `gfast_fec/` block settings, floorplan, grid, clock and ECO files, `stages/` one script per stage |
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each |
