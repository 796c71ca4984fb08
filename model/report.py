"""Worst cases of the read-out, lanes and reorder RAM, and the smallest safe DINT_DELAY."""

import argparse
import multiprocessing
import random
import time
from dataclasses import dataclass, replace

from . import cycle_model, latency, traffic

STANDARD_PERIOD = 8644
FULL_RATE = traffic.RATE_SUM_BPS
LINE_RATE = 400e6
SLOW_PERIOD = 10 ** 6


@dataclass
class Case:
    name: str
    configs: list
    plans: list
    sids: dict = None
    failed: dict = None


def config(d=16, n=255, r=16, period=STANDARD_PERIOD, line=0, slots=15):
    """Timing cases give each line 15 slots of its own, beyond the pool if need be, so that no
    DTU is refused for room; the pool section uses the real layout."""
    return cycle_model.LineConfig(n=n, r=r, d=d, dtu_period=period, buf_base=line * 4096, buf_slots=slots)


def one_line(d, n, period, count, label):
    return Case(
        f"line 0 D={d} N={n} P={period} {label}",
        [config(d, n, period=period), None, None, None],
        [traffic.Plan(0, d, n, period, 0, count, burst=True)],
    )


def aligned(d, n, period, count=5, slots=15):
    """Four lines sharing the stream pair by pair from cycle 0, so their DTUs end together."""
    return Case(
        f"4 lines D={d} N={n} P={period} together",
        [config(d, n, period=period, line=l, slots=slots) for l in range(4)],
        [traffic.Plan(l, d, n, period, 0, count) for l in range(4)],
    )


# Review findings 2, 4, 1, 7 and 8
def finding_two():
    cases = []
    for d in (1, 3, 15, 16):
        count = 8 if d > 1 else 16
        cases.append(one_line(d, 255, traffic.dtu_period(d, 255, FULL_RATE), count, "1.6 Gb/s"))
        cases.append(one_line(d, 255, (d * 255 + 1) // 2, count, "back to back"))
    return cases


def finding_four():
    return [aligned(8, 200, traffic.dtu_period(8, 200, LINE_RATE)), aligned(16, 255, STANDARD_PERIOD)]


def finding_one():
    return [aligned(1, 255, traffic.dtu_period(1, 255, LINE_RATE), count=16),
            aligned(15, 255, traffic.dtu_period(15, 255, LINE_RATE))]


def finding_seven(slots):
    """SID 2 of line 0 fails and comes again two DTUs later."""
    case = aligned(16, 255, STANDARD_PERIOD, count=7, slots=slots)
    case.name = f"{slots} slot(s) per line"
    for line, c in enumerate(case.configs):
        c.buf_base = line * (512 if slots == 1 else 4096)
    case.sids = {0: [0, 1, 2, 3, 4, 2, 5]}
    case.failed = {0: {2}}
    return case


def finding_eight():
    p = STANDARD_PERIOD
    block = 2040
    others = [traffic.Plan(l, 16, 255, p, 0, 4) for l in (1, 2, 3)]
    after = Case(
        "lines 1-3 together, then line 0 bursts",
        [config(line=l) for l in range(4)],
        [traffic.Plan(0, 16, 255, p, 3 * block + 1, 4, burst=True)] + others,
    )
    again = Case(
        "4 lines together, line 0 bursts next",
        [config(line=l) for l in range(4)],
        [traffic.Plan(0, 16, 255, p, starts=[0, p, 2 * p, 3 * p], bursts=[False, True, True, True])] + others,
    )
    cascade = Case(
        "4 lines together, lines 0-2 burst in turn",
        [config(line=l) for l in range(4)],
        [traffic.Plan(l, 16, 255, p, starts=[0, p + block * l, 2 * p + block * l, 3 * p + block * l],
                      bursts=[False, True, True, True]) for l in range(3)]
        + [traffic.Plan(3, 16, 255, p, 0, 4)],
    )
    return [after, again, cascade]


def fast_line():
    """One line near the rate limit with a small D while the other three each hold one block."""
    cases = []
    spare = FULL_RATE - 3 * 4080 * 8 * traffic.CLOCK_HZ / SLOW_PERIOD
    for d in (1, 2, 3, 4):
        period = traffic.dtu_period(d, 255, spare)
        cases.append(Case(
            f"line 0 D={d} P={period}, lines 1-3 hold a block",
            [config(d, 255, period=period)] + [config(period=SLOW_PERIOD, line=l) for l in (1, 2, 3)],
            [traffic.Plan(0, d, 255, period, 3 * 2040 + 1, 12, burst=True)]
            + [traffic.Plan(l, 16, 255, SLOW_PERIOD, 0, 1) for l in (1, 2, 3)],
        ))
    return cases


def slow_then_fast(d=2, n=255, r=16, count=24):
    """A line sends one DTU at its rate and the next at once at the full pair rate."""
    period = traffic.dtu_period(d, n, LINE_RATE)
    rate = traffic.bytes_per_cycle(LINE_RATE)
    return Case(
        f"line 0 D={d} N={n} P={period} slow then fast",
        [config(d, n, r, period=period)] + [config(line=l) for l in (1, 2, 3)],
        [traffic.Plan(0, d, n, period, 0, count, rate=rate, bursts=[k % 2 == 1 for k in range(count)])]
        + [traffic.Plan(l, 16, 255, STANDARD_PERIOD, 0, 4) for l in (1, 2, 3)],
    )


def random_case(generator):
    """Legal traffic: random lines, codes and rates within 1.6 Gb/s, random phases and bursts."""
    lines = sorted(generator.sample(range(4), generator.randint(1, 4)))
    weights = [generator.random() + 0.05 for _ in lines]
    total = generator.uniform(0.5, 1.0) * FULL_RATE
    configs = [None] * 4
    plans = []
    for weight, line in zip(weights, lines):
        d = generator.randint(1, 16)
        n = generator.randint(32, min(255, 4080 // d))
        r = generator.randint(2, min(16, n - 2))
        period = max(traffic.dtu_period(d, n, total * weight / sum(weights)), (d * n + 1) // 2)
        configs[line] = config(d, n, r, period, line=line)
        count = max(2, min(40, 40000 // period))
        starts = [generator.randint(0, period)] + [0] * (count - 1)
        bursts = [generator.random() < 0.5 for _ in range(count)]
        plans.append(traffic.Plan(line, d, n, period, starts=starts, bursts=bursts))
    label = " ".join(f"{c.d}/{c.n}/{c.r}/{c.dtu_period}" for c in configs if c is not None)
    return Case(label, configs, plans)


# Runs
def contracts(configs):
    return [None if c is None else c.contract for c in configs]


def derived_delays(configs, steady=False):
    lines = contracts(configs)
    return [None if c is None else latency.dint_delay(lines, i, steady) for i, c in enumerate(lines)]


_cache = {}


def simulate(case, rules=cycle_model.PROPOSED, steady=False):
    key = (id(case), rules, steady)
    if key not in _cache:
        delays = derived_delays(case.configs, steady)
        configs = cycle_model.with_delay(case.configs, [d or 0 for d in delays])
        stream = traffic.build(case.plans)
        simulation = cycle_model.Simulation(configs, stream, rules=rules, sids=case.sids, failed=case.failed)
        _cache[key] = (simulation.run(), delays)
    return _cache[key]


def text(value):
    return "-" if value is None else str(value)


def summary(case, rules=cycle_model.PROPOSED):
    result, delays = simulate(case, rules)
    lines = contracts(case.configs)
    rows = []
    for index, line in result.lines.items():
        rows.append(dict(
            line=index, overrun=line["overrun"], lead_cycles=line["lead_cycles"], lead_units=line["lead_units"],
            decode=line["decode_max"] or 0, bound=latency.decode_time(lines, index),
            steady=latency.decode_time(lines, index, steady=True), delay=delays[index],
        ))
    return result, rows


# Sections
def section_derivation():
    standard = [latency.Contract(255, 16, 16, STANDARD_PERIOD) for _ in range(4)]
    alone = [latency.Contract(255, 16, 16, traffic.dtu_period(16, 255, FULL_RATE)), None, None, None]
    print("Smallest safe DINT_DELAY, D=16 N=255 R=16 (cycles)")
    for label, lines in (("four lines at 400 Mb/s, DTU_PERIOD 8644", standard),
                         (f"one line alone at 1.6 Gb/s, DTU_PERIOD {alone[0].dtu_period}", alone)):
        for steady in (False, True):
            wait = latency.decode_time(lines, 0, steady)
            delay = latency.dint_delay(lines, 0, steady)
            kind = "steady traffic" if steady else "any legal traffic"
            print(f"  {label}, {kind}: last byte to last codeword {wait}, DINT_DELAY {delay}, "
                  f"acknowledgment {delay + 2 * 255 + latency.ACK_OFFSET} cycles after the last byte")


def section_cases():
    groups = [
        ("One line at the full pair rate (review finding 2)", finding_two()),
        ("Four lines ending DTUs together at 400 Mb/s (review finding 4)", finding_four()),
        ("One line bursting after the others end DTUs (review finding 8)",
         finding_eight() + [slow_then_fast(16, 255, 16, count=8)]),
        ("One fast line with small D while other lines hold blocks", fast_line()),
    ]
    failures = 0
    for title, cases in groups:
        print(f"\n{title}")
        print(f"  {'case':44s} {'overrun':>7s} {'late':>4s} {'tags':>4s} {'lead':>5s} {'units':>5s} {'ring':>4s} "
              f"{'decode':>6s} {'steady':>6s} {'bound':>6s}")
        for case in cases:
            result, rows = summary(case)
            leads = [r["lead_cycles"] for r in rows if r["lead_cycles"] is not None]
            units = [r["lead_units"] for r in rows if r["lead_units"] is not None]
            worst = max(rows, key=lambda r: r["decode"] - r["steady"])
            late = result.outcomes.get("LATE", 0)
            ring = max(max(row) for row in result.ring_peak)
            discarded = sum(c.get("CONTRACT", 0) for c in result.counters.values())
            failures += result.overruns + late + sum(1 for r in rows if r["decode"] > r["bound"])
            print(f"  {case.name:44s} {result.overruns:7d} {late:4d} {discarded:4d} "
                  f"{text(min(leads) if leads else None):>5s} {text(min(units) if units else None):>5s} "
                  f"{ring:4d} {worst['decode']:6d} {worst['steady']:6d} {worst['bound']:6d}")
    return failures


def section_ports():
    for case in (finding_four()[1], finding_two()[7]):
        result, _ = simulate(case)
        cycles = traffic.build(case.plans).cycles
        print(f"\nPort use, {case.name} (mean over the {cycles} cycles of traffic, and peak over any 256 cycles)")
        for index, line in result.lines.items():
            print(f"  deinterleave RAM line {index}: port A {line['port_a']:.3f} (peak {line['port_a_peak']:.2f}), "
                  f"port B {line['port_b']:.3f} (peak {line['port_b_peak']:.2f})")
        for k, lane in enumerate(result.lanes):
            print(f"  codeword RAM lane {k}: {lane['writes']} writes and {lane['reads']} reads for {lane['bytes']} "
                  f"bytes, {lane['per_byte']:.3f} accesses per byte")
        for k, bank in enumerate(result.banks):
            print(f"  reorder bank {k}: payload {bank['pw']:.3f}, corrections {bank['cr']:.3f}, "
                  f"egress {bank['egress']:.3f}, total {bank['total']:.3f} (peak {bank['peak']:.2f})")

    print("\nLane balance, four lines at 400 Mb/s, N=255 R=16 (review finding 1)")
    for case in finding_one():
        result, _ = simulate(case)
        counts = [lane["bytes"] for lane in result.lanes]
        spread = abs(counts[0] - counts[1]) / max(counts) * 100
        stream = traffic.build(case.plans)
        coded = int(stream.count.sum())
        mbps = coded * 8 * traffic.CLOCK_HZ / stream.cycles / 1e6
        print(f"  {case.name:36s} lane bytes {counts[0]} and {counts[1]} ({spread:.2f}% apart), "
              f"{mbps:.0f} Mb/s coded offered, overruns {result.overruns}, late {result.outcomes.get('LATE', 0)}")


def section_pool():
    print("\nReorder pool, four lines D=16 N=255 R=16 ending together, line 0 SID 2 fails and is sent "
          "again two DTUs later, DINT_DELAY for steady traffic (pool 2,048 words, 16,384 bytes)")
    for slots in (4, 1):
        case = finding_seven(slots)
        for release in ("ack", "done"):
            result, _ = simulate(case, replace(cycle_model.PROPOSED, release=release), steady=True)
            used = [line["pool_slots"] for line in result.lines.values()]
            print(f"  {case.name}, release at {release:4s}: peak slots per line {used}, {result.pool_peak_words} "
                  f"words held, {result.pool_peak_bytes} bytes written and not yet sent, "
                  f"acknowledgments {dict(sorted(result.outcomes.items()))}, delivered on line 0 "
                  f"{result.simulation.tracker.lines[0].delivered}")


def section_rules():
    cases = rules_cases()
    variants = [("proposed", cycle_model.PROPOSED)]
    for field, value in (("key", "margin"), ("tie", "line"), ("syndrome", "round_robin"), ("bank", "cr"),
                         ("queue", 0), ("ring", "restart"), ("done", "written")):
        variants.append((f"{field}={value}", replace(cycle_model.PROPOSED, **{field: value})))
    variants.append(("specified", cycle_model.SPECIFIED))
    print("\nRules compared: overrun DTUs, late DTUs and the longest decode, per case")
    for index, case in enumerate(cases):
        print(f"  case {index + 1}: {case.name}")
    print(f"  {'rules':18s} " + " ".join(f"{'case ' + str(i + 1):>17s}" for i in range(len(cases))))

    # Two worker processes, the most a run here may take.
    jobs = [(case_index, rules) for _, rules in variants for case_index in range(len(cases))]
    with multiprocessing.Pool(2) as pool:
        cells = pool.starmap(rules_cell, jobs)
    for row, (label, _) in enumerate(variants):
        print(f"  {label:18s} " + " ".join(f"{cell:>17s}" for cell in cells[row * len(cases):(row + 1) * len(cases)]))


def rules_cases():
    return [finding_two()[5], finding_eight()[1], finding_eight()[2], slow_then_fast(3, 66, 10, count=96),
            slow_then_fast(1, 255, 16, count=48)]


def rules_cell(case_index, rules):
    result, _ = simulate(rules_cases()[case_index], rules)
    decode = max(l["decode_max"] or 0 for l in result.lines.values())
    return f"{result.overruns:3d} {result.outcomes.get('LATE', 0):3d} {decode:6d}"


def section_sweep(seed, count):
    print(f"\nRandom legal traffic, seed {seed}: lines D/N/R/DTU_PERIOD, overruns, late, "
          "longest decode, its steady and general bounds")
    generator = random.Random(seed)
    failures = 0
    for _ in range(count):
        case = random_case(generator)
        result, rows = summary(case)
        worst = max(rows, key=lambda r: r["decode"] - r["steady"])
        late = result.outcomes.get("LATE", 0)
        failures += result.overruns + late + sum(1 for r in rows if r["decode"] > r["bound"])
        print(f"  {case.name:60s} {result.overruns:2d} {late:2d} {worst['decode']:6d} {worst['steady']:6d} "
              f"{worst['bound']:6d}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="cycle model figures")
    parser.add_argument("--report", action="store_true", help="derivation, worst cases and port use")
    parser.add_argument("--pool", action="store_true", help="reorder pool use of four aligned lines")
    parser.add_argument("--rules", action="store_true", help="the specified arbitration rules against the proposed ones")
    parser.add_argument("--sweep", type=int, metavar="COUNT", help="random legal traffic")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not (arguments.report or arguments.pool or arguments.rules or arguments.sweep):
        parser.print_help()
        return
    started = time.time()
    failures = 0
    if arguments.report:
        section_derivation()
        failures += section_cases()
        section_ports()
    if arguments.pool:
        section_pool()
    if arguments.rules:
        section_rules()
    if arguments.sweep:
        failures += section_sweep(arguments.seed, arguments.sweep)
    print(f"\n{failures} overrun, late or over-bound DTUs with the proposed rules, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
