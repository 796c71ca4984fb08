"""Worst cases of the read-out, lanes and reorder pool, the smallest safe DINT_DELAY and the pool's capacity."""

import argparse
import math
import multiprocessing
import random
import time
from dataclasses import dataclass, replace

from . import cycle_model, latency, traffic

STANDARD_PERIOD = 8644
FULL_RATE = traffic.RATE_SUM_BPS
LINE_RATE = 400e6
SLOW_PERIOD = 10 ** 6
LARGE_POOL = 256

# Six worker processes, the most a run here may take.
WORKERS = 6

# Rule 1 as first built: a line is named to the lanes only while the read-out holds one of its blocks
NAMED_HELD = replace(cycle_model.CLOSE_DUE, syndrome="urgent")


@dataclass
class Case:
    name: str
    configs: list
    plans: list
    sids: dict = None
    failed: dict = None
    steady: bool = False


def config(d=16, n=255, r=16, period=STANDARD_PERIOD, wait=0):
    return cycle_model.LineConfig(n=n, r=r, d=d, dtu_period=period, wait=wait)


def one_line(d, n, period, count, label):
    return Case(
        f"line 0 D={d} N={n} P={period} {label}",
        [config(d, n, period=period), None, None, None],
        [traffic.Plan(0, d, n, period, 0, count, burst=True)],
    )


def aligned(d, n, period, count=5, r=16):
    """Four lines sharing the stream pair by pair from cycle 0, so their DTUs end together."""
    return Case(
        f"4 lines D={d} N={n} P={period} together",
        [config(d, n, r, period) for _ in range(4)],
        [traffic.Plan(l, d, n, period, 0, count) for l in range(4)],
    )


# Review findings 2, 4, 1 and 8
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
    cases = [aligned(1, 255, traffic.dtu_period(1, 255, LINE_RATE), count=16),
             aligned(15, 255, traffic.dtu_period(15, 255, LINE_RATE))]
    for case in cases:
        case.steady = True
    return cases


def finding_eight():
    p = STANDARD_PERIOD
    block = 2040
    others = [traffic.Plan(l, 16, 255, p, 0, 4) for l in (1, 2, 3)]
    after = Case(
        "lines 1-3 together, then line 0 bursts",
        [config() for _ in range(4)],
        [traffic.Plan(0, 16, 255, p, 3 * block + 1, 4, burst=True)] + others,
    )
    again = Case(
        "4 lines together, line 0 bursts next",
        [config() for _ in range(4)],
        [traffic.Plan(0, 16, 255, p, starts=[0, p, 2 * p, 3 * p], bursts=[False, True, True, True])] + others,
    )
    cascade = Case(
        "4 lines together, lines 0-2 burst in turn",
        [config() for _ in range(4)],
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
            [config(d, 255, period=period)] + [config(period=SLOW_PERIOD) for _ in (1, 2, 3)],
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
        [config(d, n, r, period=period)] + [config() for _ in (1, 2, 3)],
        [traffic.Plan(0, d, n, period, 0, count, rate=rate, bursts=[k % 2 == 1 for k in range(count)])]
        + [traffic.Plan(l, 16, 255, STANDARD_PERIOD, 0, 4) for l in (1, 2, 3)],
    )


def open_lines_case(lag=3000):
    """Lines 0 and 1 send one DTU at 400 Mb/s and the next at the full pair rate, line 0 lag cycles
    after line 1. Lines 2 and 3 (D = 1, N = 32) spread each DTU over 1,990 cycles, so each always has
    one open while its rings are empty.

    The bench runs this with a lag of 4,000. Without the page lookups that slow the RTL's lanes, the
    model's read-out has taken all of line 1's block before line 0 bursts there, so the model uses
    3,000 to keep both blocks in the read-out at once.
    """
    origin = 5366
    rate = 4079 / 8634.5
    configs = [config() for _ in (0, 1)] + [config(1, 32, 4, 2000) for _ in (2, 3)]
    plans = []
    for l in (0, 1):
        first = origin + lag * (1 - l)
        plans.append(traffic.Plan(l, 16, 255, STANDARD_PERIOD, starts=[first, first + STANDARD_PERIOD],
                                  bursts=[False, True], rate=rate))
    plans += [traffic.Plan(l, 1, 32, 2000, starts=[1000 * l + 2000 * k for k in range(14)], rate=31 / 1990.5)
              for l in (2, 3)]
    return Case(f"lines 0-1 slow then fast {lag} apart, 2-3 open", configs, plans)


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
        configs[line] = config(d, n, r, period)
        count = max(2, min(40, 40000 // period))
        starts = [generator.randint(0, period)] + [0] * (count - 1)
        bursts = [generator.random() < 0.5 for _ in range(count)]
        plans.append(traffic.Plan(line, d, n, period, starts=starts, bursts=bursts))
    label = " ".join(f"{c.d}/{c.n}/{c.r}/{c.dtu_period}" for c in configs if c is not None)
    return Case(label, configs, plans)


# Pool cases
def steady_case(d, r, phase):
    """Four lines at 400 Mb/s with N = 255, for about six standard DTU periods. "together" shares the
    stream pair by pair from cycle 0, so every line's DTUs end in the same few cycles; "offset" starts
    line l a quarter period after line l - 1 and holds each line to its rate."""
    period = traffic.dtu_period(d, 255, LINE_RATE)
    count = max(5, math.ceil(6 * STANDARD_PERIOD / period))
    if phase == "together":
        plans = [traffic.Plan(l, d, 255, period, 0, count) for l in range(4)]
    else:
        rate = traffic.bytes_per_cycle(LINE_RATE)
        plans = [traffic.Plan(l, d, 255, period, l * period // 4, count, rate=rate) for l in range(4)]
    return Case(f"4 lines D={d} N=255 R={r} {phase}", [config(d, 255, r, period) for _ in range(4)], plans,
                steady=True)


def retransmission(d, r, wait, later=2):
    """Four lines ending together. SID 2 of line 0 fails and is sent again after `later` more DTUs;
    the DTUs beyond WAIT are refused and sent again after it."""
    period = traffic.dtu_period(d, 255, LINE_RATE)
    sids = [0, 1, 2] + list(range(3, 3 + later)) + [2] + list(range(3 + wait, 3 + later)) + [3 + later, 4 + later]
    case = steady_case(d, r, "together")
    case.name = f"D={d} R={r} WAIT={wait}, SID 2 again {later} DTUs later"
    case.configs[0] = config(d, 255, r, period, wait=wait)
    case.plans = [replace(plan, count=len(sids)) for plan in case.plans]
    case.sids = {0: sids}
    case.failed = {0: {2}}
    return case


# Runs
def contracts(configs):
    return [None if c is None else c.contract for c in configs]


def derived_delays(configs, steady=False):
    lines = contracts(configs)
    return [None if c is None else latency.dint_delay(lines, i, steady) for i, c in enumerate(lines)]


def run(case, rules=cycle_model.BUILT, pages=cycle_model.PAGES):
    """Result of one case without its simulation, so that it can come back from a worker."""
    delays = derived_delays(case.configs, case.steady)
    configs = cycle_model.with_delay(case.configs, [d or 0 for d in delays])
    stream = traffic.build(case.plans)
    simulation = cycle_model.Simulation(configs, stream, rules=rules, sids=case.sids, failed=case.failed,
                                        pages=pages)
    result = simulation.run()
    result.simulation = None
    result.delays = delays
    result.stream_cycles = stream.cycles
    result.coded = int(stream.count.sum())
    return result


def run_all(jobs):
    """jobs: (case, rules, pages) tuples, run on the worker processes in order."""
    with multiprocessing.Pool(WORKERS) as pool:
        return pool.starmap(run, jobs)


def text(value):
    return "-" if value is None else str(value)


def rows(case, result):
    lines = contracts(case.configs)
    table = []
    for index, line in result.lines.items():
        table.append(dict(
            line=index, overrun=line["overrun"], lead_cycles=line["lead_cycles"], lead_units=line["lead_units"],
            decode=line["decode_max"] or 0, need=line["required"], bound=latency.decode_time(lines, index),
            steady=latency.decode_time(lines, index, steady=True), delay=result.delays[index],
        ))
    return table


def over_bound(table):
    return sum(1 for r in table if r["bound"] is not None and r["decode"] > r["bound"])


def within_tags(case, delays):
    """Eight tags hold when every line's latency stays below eight DTU periods."""
    return all(c is None or 8 * c.dtu_period > (delay or 0) + 2 * c.n + latency.ACK_OFFSET
               for c, delay in zip(case.configs, delays))


# Sections
def section_derivation():
    standard = [latency.Contract(255, 16, 16, STANDARD_PERIOD) for _ in range(4)]
    small = [latency.Contract(255, 16, 1, traffic.dtu_period(1, 255, LINE_RATE)) for _ in range(4)]
    alone = [latency.Contract(255, 16, 16, traffic.dtu_period(16, 255, FULL_RATE)), None, None, None]
    burst = [latency.Contract(255, 16, 16, 2040), None, None, None]
    print("Smallest safe DINT_DELAY, N=255 R=16 (cycles); the tags need 8 DTU_PERIOD above the latency")
    print(f"  {'configuration':58s} {'report':>7s} {'delay':>7s} {'latency':>7s} {'8 x P':>7s}")
    for label, lines in (("four lines D=16 at 400 Mb/s, DTU_PERIOD 8644", standard),
                         (f"four lines D=1 at 400 Mb/s, DTU_PERIOD {small[0].dtu_period}", small),
                         (f"one line D=16 alone at 1.6 Gb/s, DTU_PERIOD {alone[0].dtu_period}", alone),
                         ("one line D=16 back to back, DTU_PERIOD 2040 (1.70 Gb/s)", burst)):
        for steady in (False, True):
            wait = latency.decode_time(lines, 0, steady)
            delay = latency.dint_delay(lines, 0, steady)
            kind = "steady" if steady else "any legal"
            print(f"  {label + ', ' + kind:58s} {wait:7d} {delay:7d} {delay + 2 * 255 + latency.ACK_OFFSET:7d} "
                  f"{8 * lines[0].dtu_period:7d}")
    print(f"  rate of the back-to-back line within the contract's 1.6 Gb/s sum: {latency.feasible(burst)}")

    print(f"\nThe bound needs every line's corrections to keep up with its syndromes, "
          f"N >= {latency.CORRECTION_SPACING} t")
    print("  " + ", ".join(f"R={r}: N >= {latency.CORRECTION_SPACING * (r // 2)}" for r in range(16, 5, -2)))


def section_cases():
    groups = [
        ("One line at the full pair rate (review finding 2)", finding_two()),
        ("Four lines ending DTUs together at 400 Mb/s (review finding 4)", finding_four()),
        ("One line bursting after the others end DTUs (review finding 8)",
         finding_eight() + [slow_then_fast(16, 255, 16, count=8)]),
        ("One fast line with small D while other lines hold blocks", fast_line()),
    ]
    cases = [case for _, group in groups for case in group]
    results = dict(zip(map(id, cases), run_all([(case, cycle_model.BUILT, cycle_model.PAGES) for case in cases])))
    failures = 0
    for title, group in groups:
        print(f"\n{title}")
        print(f"  {'case':44s} {'overrun':>7s} {'late':>4s} {'tags':>4s} {'room':>4s} {'lead':>5s} {'units':>5s} "
              f"{'ring':>4s} {'pages':>5s} {'decode':>6s} {'steady':>6s} {'bound':>6s} {'need':>5s} {'delay':>6s}")
        for case in group:
            result = results[id(case)]
            table = rows(case, result)
            leads = [r["lead_cycles"] for r in table if r["lead_cycles"] is not None]
            units = [r["lead_units"] for r in table if r["lead_units"] is not None]
            worst = max(table, key=lambda r: r["decode"] - (r["steady"] or 0))
            late = result.outcomes.get("LATE", 0)
            ring = max(max(row) for row in result.ring_peak)
            failures += result.overruns + late + over_bound(table) + result.refused(("NOROOM",))
            if within_tags(case, result.delays):
                failures += result.refused(("CONTRACT",))
            name = case.name if within_tags(case, result.delays) else case.name + " *"
            print(f"  {name:44s} {result.overruns:7d} {late:4d} {result.refused(('CONTRACT',)):4d} "
                  f"{result.refused(('NOROOM',)):4d} {text(min(leads) if leads else None):>5s} "
                  f"{text(min(units) if units else None):>5s} {ring:4d} {result.pool_peak_pages:5d} "
                  f"{worst['decode']:6d} {text(worst['steady']):>6s} {text(worst['bound']):>6s} "
                  f"{text(worst['need']):>5s} {text(worst['delay']):>6s}")
    print("\n  * beyond the tag contract at the derived DINT_DELAY (8 DTU_PERIOD <= DINT_DELAY + 2N + 40)")
    return failures, results, groups


def section_ports(results, groups):
    cases = dict(groups)
    four = cases["Four lines ending DTUs together at 400 Mb/s (review finding 4)"][1]
    back = cases["One line at the full pair rate (review finding 2)"][7]
    for case in (four, back):
        result = results[id(case)]
        print(f"\nPort use, {case.name} (mean over the {result.stream_cycles} cycles of traffic, and peak over "
              "any 256 cycles)")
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
    balance = finding_one()
    for case, result in zip(balance, run_all([(case, cycle_model.BUILT, cycle_model.PAGES) for case in balance])):
        counts = [lane["bytes"] for lane in result.lanes]
        spread = abs(counts[0] - counts[1]) / max(counts) * 100
        mbps = result.coded * 8 * traffic.CLOCK_HZ / result.stream_cycles / 1e6
        print(f"  {case.name:36s} lane bytes {counts[0]} and {counts[1]} ({spread:.2f}% apart), "
              f"{mbps:.0f} Mb/s coded offered, overruns {result.overruns}, late {result.outcomes.get('LATE', 0)}")


def pages_per_dtu(d, r, n=255):
    return math.ceil(d * (n - r) / cycle_model.PAGE_BYTES)


def pool_runs(cases, rules):
    """Peak pages of each case in the pool, and with a large pool for those that ran short."""
    results = run_all([(case, rules, cycle_model.PAGES) for case in cases])
    short = [index for index, result in enumerate(results) if result.short]
    needs = [result.pool_peak_pages for result in results]
    for index, result in zip(short, run_all([(cases[i], rules, LARGE_POOL) for i in short])):
        needs[index] = result.pool_peak_pages
    return results, needs


def section_pool():
    print(f"\nReorder pool of {cycle_model.PAGES} pages, four lines at 400 Mb/s, N=255, steady DINT_DELAY. "
          "Per phase: peak pages, pages needed with a large pool, DTUs refused for room or a tag, short, "
          "late, overrun")
    keys = [(d, r) for d in range(1, 17) for r in (2, 16)]
    cases = [steady_case(d, r, phase) for d, r in keys for phase in ("together", "offset")]
    results, needs = pool_runs(cases, cycle_model.BUILT)
    named = [steady_case(d, r, "together") for d, r in keys]
    named_results, named_needs = pool_runs(named, NAMED_HELD)
    previous_results, previous_needs = pool_runs(named, cycle_model.CLOSE_DUE)

    failures = 0
    steady_need = {}
    named_need = {}
    print(f"  {'D':>2s} {'R':>2s} {'P':>5s} {'pages':>5s}   {'together':>26s}   {'offset':>26s}   "
          f"{'together, held lines named':>26s}   {'together, close then due':>26s}")
    for k, (d, r) in enumerate(keys):
        cells = []
        for result, need in ((results[2 * k], needs[2 * k]), (results[2 * k + 1], needs[2 * k + 1]),
                             (named_results[k], named_needs[k]), (previous_results[k], previous_needs[k])):
            cells.append(f"{result.pool_peak_pages:3d} {need:4d} {result.refused():4d} {result.short:3d} "
                         f"{result.outcomes.get('LATE', 0):3d} {result.overruns:3d}")
        for result in results[2 * k:2 * k + 2]:
            failures += result.refused() + result.outcomes.get("LATE", 0) + result.overruns
        steady_need[(d, r)] = max(needs[2 * k], needs[2 * k + 1])
        named_need[(d, r)] = max(named_needs[k], needs[2 * k + 1])
        print(f"  {d:2d} {r:2d} {d * (255 - r):5d} {pages_per_dtu(d, r):5d}   " + "   ".join(f"{c:>26s}" for c in cells))

    # Capacity rule
    spare = max(steady_need[key] - 4 * pages_per_dtu(*key) for key in keys)
    print(f"\nCapacity: S is the steady need (worst phase), WAIT the DTUs one line may hold behind a gap, "
          f"(64 - S) / ceil(P/256), at most 7. Fit S <= 4 ceil(P/256) + {spare}")
    print(f"  {'D':>2s} {'R':>2s} {'pages':>5s} {'S':>4s} {'WAIT':>4s} {'fit':>4s} {'fit WAIT':>8s}   "
          f"{'S, held lines named':>19s} {'WAIT':>4s}")
    capacity = {}
    for d, r in keys:
        pages = pages_per_dtu(d, r)
        fit = 4 * pages + spare
        capacity[(d, r)] = room(steady_need[(d, r)], pages)
        print(f"  {d:2d} {r:2d} {pages:5d} {steady_need[(d, r)]:4d} {text(capacity[(d, r)]):>4s} {fit:4d} "
              f"{text(room(fit, pages)):>8s}   {named_need[(d, r)]:19d} {text(room(named_need[(d, r)], pages)):>4s}")

    # The fit at other N
    print("\n  Fit at other N, lines ending together: D, N, R, pages per DTU, S, fit")
    others = [(16, 128, 16), (16, 200, 16), (8, 100, 8), (12, 160, 2), (4, 64, 16)]
    spot = []
    for d, n, r in others:
        period = traffic.dtu_period(d, n, LINE_RATE)
        count = max(5, math.ceil(6 * STANDARD_PERIOD / period))
        spot.append(Case(f"{d} {n} {r}", [config(d, n, r, period) for _ in range(4)],
                         [traffic.Plan(l, d, n, period, 0, count) for l in range(4)], steady=True))
    for (d, n, r), need in zip(others, pool_runs(spot, cycle_model.BUILT)[1]):
        pages = math.ceil(d * (n - r) / cycle_model.PAGE_BYTES)
        print(f"  {d:2d} {n:3d} {r:2d} {pages:3d} {need:4d} {4 * pages + spare:4d}")

    # The rule followed: WAIT at the rule and a gap that fills it
    print("\nLine 0 loses SID 2 and gets it again WAIT DTUs later, WAIT from the rule, four lines ending together:"
          " D, R, WAIT, peak pages, short, refused, delivered in order")
    trials = [(d, r, capacity[(d, r)]) for d, r in keys if capacity[(d, r)]]
    trial_results = run_all([(retransmission(d, r, wait, later=wait), cycle_model.BUILT, cycle_model.PAGES)
                             for d, r, wait in trials])
    for (d, r, wait), result in zip(trials, trial_results):
        in_order = result.delivered[0] == list(range(len(result.delivered[0]))) and len(result.delivered[0]) == wait + 5
        failures += result.short + result.refused() + (not in_order)
        print(f"  {d:2d} {r:2d} {wait} {result.pool_peak_pages:3d} {result.short:3d} {result.refused():3d} {in_order}")

    # Retransmission at the rule's edge and one past it
    jobs = []
    for r in (16, 2):
        edge = max(d for d in range(1, 17) if (capacity[(d, r)] or 0) >= 2)
        past = edge + 1
        jobs.append((retransmission(edge, r, wait=2), "at the edge"))
        jobs.append((retransmission(past, r, wait=capacity[(past, r)] or 0), "one past, WAIT by the rule"))
        jobs.append((retransmission(past, r, wait=2), "one past, WAIT above the rule"))
    print("\nLine 0 loses SID 2, which comes again two DTUs later; four lines ending together. Outcomes on line 0 "
          "in acknowledgment order, delivered SIDs, peak pages, short DTUs")
    for (case, label), result in zip(jobs, run_all([(case, cycle_model.BUILT, cycle_model.PAGES) for case, _ in jobs])):
        outcomes = " ".join(f"{sid}:{outcome}" for sid, outcome in result.acknowledged[0])
        others = result.refused() - sum(result.counters[0].get(kind, 0) for kind in ("NOROOM", "CONTRACT"))
        print(f"  {case.name} ({label})")
        print(f"    {outcomes}")
        print(f"    delivered {result.delivered[0]}, peak {result.pool_peak_pages} pages, short {result.short}, "
              f"refused on other lines {others}, late {result.outcomes.get('LATE', 0)}")
    return failures


def room(need, pages):
    if need > cycle_model.PAGES:
        return None
    return min(7, (cycle_model.PAGES - need) // pages)


def section_rules():
    cases = rules_cases()
    variants = [("built", cycle_model.BUILT)]
    for field, value in (("key", "margin"), ("tie", "line"), ("syndrome", "close_due"), ("unpaired", "line"),
                         ("syndrome", "urgent_any"), ("syndrome", "urgent"),
                         ("syndrome", "priority"), ("syndrome", "round_robin"),
                         ("bank", "cr"), ("queue", 0), ("ring", "restart"), ("ring", "wrap"), ("done", "written"),
                         ("release", "ack")):
        variants.append((f"{field}={value}", replace(cycle_model.BUILT, **{field: value})))
    variants.append(("proposed", cycle_model.PROPOSED))
    variants.append(("specified", cycle_model.SPECIFIED))
    print("\nRules compared: overrun DTUs, late DTUs, DTUs refused for room and the longest decode, per case")
    for index, case in enumerate(cases):
        print(f"  case {index + 1}: {case.name}")
    print(f"  {'rules':20s} " + " ".join(f"{'case ' + str(i + 1):>21s}" for i in range(len(cases))))
    jobs = [(case, rules, cycle_model.PAGES) for _, rules in variants for case in cases]
    results = run_all(jobs)
    for row, (label, _) in enumerate(variants):
        cells = []
        for result in results[row * len(cases):(row + 1) * len(cases)]:
            decode = max(l["decode_max"] or 0 for l in result.lines.values())
            cells.append(f"{result.overruns:3d} {result.outcomes.get('LATE', 0):3d} "
                         f"{result.refused(('NOROOM',)):3d} {decode:6d}")
        print(f"  {label:20s} " + " ".join(f"{cell:>21s}" for cell in cells))


def rules_cases():
    return [finding_two()[5], finding_eight()[1], finding_eight()[2], slow_then_fast(3, 66, 10, count=96),
            slow_then_fast(1, 255, 16, count=48), fast_line()[2], open_lines_case()]


# Read-out and lane orders tried for the waiting room; a threshold of 64 cycles overruns a D = 3 line
# (fast_line), so it is left out.
OLDEST_FIRST = replace(cycle_model.CLOSE_DUE, syndrome="priority")
EARLY_FINISH = replace(OLDEST_FIRST, threshold=128)
PHASES = [("stagger", 0)] + [(pattern, fraction) for pattern in ("stagger", "pairs", "one")
                             for fraction in (1 / 64, 1 / 32, 1 / 8)]


def lane_margin():
    """Decode capacity of the lanes over the coded rate of four lines at 400 Mb/s."""
    return 2 / (4 * traffic.bytes_per_cycle(LINE_RATE)) - 1


def first_finish_bound(d, r, n=255, lines=4):
    """Pages held when the first DTU of lines ending together finishes, for any read-out order.

    Every other line must have been decoded as far as its next block has arrived, and the lanes
    decode two bytes per cycle, so the first DTU finishes no sooner than D N / (2 - 3 a).
    """
    rate = traffic.bytes_per_cycle(LINE_RATE)
    finish = d * n / (2 - (lines - 1) * rate)
    codewords, rest = divmod(rate * finish, n)
    payload = codewords * (n - r) + min(rest, n - r)
    return finish, pages_per_dtu(d, r, n) + (lines - 1) * math.ceil(payload / cycle_model.PAGE_BYTES)


def phase_case(d, r, pattern, fraction):
    """Four lines at exactly 400 Mb/s, N = 255. "stagger" starts line l at l times the shift,
    "pairs" lines 2 and 3 one shift after lines 0 and 1, "one" line 3 alone one shift late."""
    period = traffic.dtu_period(d, 255, LINE_RATE)
    count = max(5, math.ceil(6 * STANDARD_PERIOD / period))
    shift = int(fraction * period)
    offsets = {"stagger": [l * shift for l in range(4)], "pairs": [0, 0, shift, shift],
               "one": [0, 0, 0, shift]}[pattern]
    rate = traffic.bytes_per_cycle(LINE_RATE)
    return Case(f"4 lines D={d} R={r} {pattern} {fraction:.4f}", [config(d, 255, r, period) for _ in range(4)],
                [traffic.Plan(l, d, 255, period, offsets[l], count, rate=rate) for l in range(4)], steady=True)


def section_policies():
    rate = traffic.bytes_per_cycle(LINE_RATE)
    print(f"\nLanes 2 bytes per cycle against four lines of {rate:.4f}: {lane_margin() * 100:.1f}% in hand. "
          f"The first DTU of four ending together finishes at {rate / (2 - 3 * rate):.3f} of a DTU period at the earliest.")
    print("  D  R pages  4 whole  first finish (cycle, pages)  room")
    for d in range(13, 17):
        for r in (16, 2):
            finish, bound = first_finish_bound(d, r)
            pages = pages_per_dtu(d, r)
            print(f"  {d:2d} {r:2d} {pages:5d} {4 * pages:8d} {finish:14.0f} {bound:12d}  {cycle_model.PAGES - bound:4d}")

    rule_sets = [("built", cycle_model.BUILT), ("lanes critical, close, then in order", cycle_model.CLOSE_FIRST),
                 ("lanes close, then due", cycle_model.CLOSE_DUE),
                 ("lanes oldest first", OLDEST_FIRST), ("lanes oldest first, urgent below 128", EARLY_FINISH)]
    keys = [(d, r) for d in range(13, 17) for r in (2, 16)]
    jobs = [(phase_case(d, r, pattern, fraction), rules, LARGE_POOL)
            for _, rules in rule_sets for d, r in keys for pattern, fraction in PHASES]
    results = iter(run_all(jobs))
    print("\nFour lines at exactly 400 Mb/s, N=255, large pool: pages needed at the worst of "
          f"{len(PHASES)} phases, that phase, room for whole DTUs in 64 pages, DTUs late or overrun")
    failures = 0
    over = []
    for label, _ in rule_sets:
        print(f"  {label}")
        for d, r in keys:
            worst = None
            bad = 0
            for pattern, fraction in PHASES:
                result = next(results)
                bad += result.outcomes.get("LATE", 0) + result.overruns
                if worst is None or result.pool_peak_pages > worst[0]:
                    worst = (result.pool_peak_pages, f"{pattern} {fraction:.4f}", pattern, fraction)
            if label == "built":
                failures += bad
            left = cycle_model.PAGES - worst[0]
            print(f"    D={d:2d} R={r:2d} need {worst[0]:3d} at {worst[1]:14s} room {left:3d} "
                  f"({max(left, 0) // pages_per_dtu(d, r)} DTUs)  late or overrun {bad}")
            if label == "built" and left < 0:
                over.append((phase_case(d, r, worst[2], worst[3]), cycle_model.BUILT, cycle_model.PAGES))

    # The built rules in the pool itself, where the worst phase needs more than it has
    print("\n  built rules, 64 pages, where the worst phase needs more: DTUs refused for room (NOROOM) of all")
    for (case, _, _), result in zip(over, run_all(over)):
        dtus = sum(line["dtus"] for line in result.lines.values())
        print(f"    {case.name:34s} NOROOM {result.refused(('NOROOM',)):3d} of {dtus}, short {result.short}")
        failures += result.refused(("NOROOM",))

    # The phases that the testbench's poolrate test drives, with WAIT = 0 and t errors per codeword
    print("\n  64 pages, lines starting together and lines 2 and 3 1/64 period later: DTUs refused for room "
          "(NOROOM) of all, short")
    phases = [("stagger", 0), ("pairs", 1 / 64)]
    compared = [("built", cycle_model.BUILT), ("lanes critical, close, then in order", cycle_model.CLOSE_FIRST),
                ("lanes close, then due", cycle_model.CLOSE_DUE)]
    jobs = [(phase_case(d, r, pattern, fraction), rules, cycle_model.PAGES)
            for _, rules in compared for d in (15, 16) for r in (2, 16) for pattern, fraction in phases]
    for (case, rules, _), result in zip(jobs, run_all(jobs)):
        label = next(label for label, known in compared if known is rules)
        dtus = sum(line["dtus"] for line in result.lines.values())
        print(f"    {label:36s} {case.name:34s} NOROOM {result.refused(('NOROOM',)):3d} of {dtus}, "
              f"short {result.short}")
    return failures


def section_sweep(seed, count):
    print(f"\nRandom legal traffic, seed {seed}: lines D/N/R/DTU_PERIOD, overruns, late, refused, "
          "longest decode, its steady and general bounds")
    generator = random.Random(seed)
    cases = [random_case(generator) for _ in range(count)]
    failures = 0
    for case, result in zip(cases, run_all([(case, cycle_model.BUILT, cycle_model.PAGES) for case in cases])):
        table = rows(case, result)
        worst = max(table, key=lambda r: r["decode"] - (r["steady"] or 0))
        late = result.outcomes.get("LATE", 0)
        if worst["bound"] is not None:
            failures += result.overruns + late + over_bound(table)
        name = case.name if within_tags(case, result.delays) else case.name + " *"
        print(f"  {name:60s} {result.overruns:2d} {late:2d} {result.refused():2d} {worst['decode']:6d} "
              f"{text(worst['steady']):>6s} {text(worst['bound']):>6s}")
    print("\n  * beyond the tag contract at the derived DINT_DELAY; - no bound, as corrections can fall behind")
    return failures


def main():
    parser = argparse.ArgumentParser(description="cycle model figures")
    parser.add_argument("--report", action="store_true", help="derivation, worst cases and port use")
    parser.add_argument("--pool", action="store_true", help="reorder pool use and capacity")
    parser.add_argument("--rules", action="store_true", help="the built arbitration rules against the others")
    parser.add_argument("--policies", action="store_true", help="read-out and lane orders for the waiting room")
    parser.add_argument("--sweep", type=int, metavar="COUNT", help="random legal traffic")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not (arguments.report or arguments.pool or arguments.rules or arguments.policies or arguments.sweep):
        parser.print_help()
        return
    started = time.time()
    failures = 0
    if arguments.report:
        section_derivation()
        found, results, groups = section_cases()
        failures += found
        section_ports(results, groups)
    if arguments.pool:
        failures += section_pool()
    if arguments.rules:
        section_rules()
    if arguments.policies:
        failures += section_policies()
    if arguments.sweep:
        failures += section_sweep(arguments.seed, arguments.sweep)
    print(f"\n{failures} overrun, late, refused or over-bound DTUs with the built rules, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
