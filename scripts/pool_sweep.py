"""Random exact-rate points of the pool, run on a built bench.

Each point is four lines held to exactly 400 Mb/s at N = 255 with WAIT = 0
(+test=poolexact with +xd=...): a random D, R, error pattern, DINT_DELAY
mode, pacing span and start offset of lines 1 to 3. Every DTU is good and in
order, so the bench fails a point on any DTU refused, overrun, late or not
delivered. The points come from a fixed seed, so a run repeats.

    python3 scripts/pool_sweep.py --bench OBJ/bench --count 96 --jobs 8

The bench binary is the one that signoff's bench check builds (its obj/bench
under the check's folder), run from the project's root. Prints one line a
point and the number of failing points, and exits 1 if any failed.
"""

import argparse
import random
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def line_period(d, n=255):
    return (d * n * 211968 + 99999) // 100000


def points(seed, count):
    rng = random.Random(seed)
    for index in range(count):
        d = rng.choice([13, 14, 15, 16, 15, 16, 12, 11, 9, 7])
        r = rng.choice([2, 4, 8, 16])
        period = line_period(d)
        offsets = [rng.randrange(0, period) if rng.random() < 0.5
                   else rng.choice([0, 1, 2, 3, period // 64, period // 4, period // 2]) for _ in range(3)]
        errors = rng.choice([0, 1, 2])
        dint = rng.choice([0, 1, 2])
        span = rng.choice([1, 8, 8, 100, 400])
        yield (f"P{index}_d{d}_r{r}",
               ["+test=poolexact", f"+xd={d}", f"+xr={r}", f"+xerr={errors}", f"+xdint={dint}",
                f"+xspan={span}", f"+xoff1={offsets[0]}", f"+xoff2={offsets[1]}", f"+xoff3={offsets[2]}",
                f"+seed={index + 1}"])


def run(bench, name, plusargs):
    result = subprocess.run([bench, "+verilator+seed+1", "+period_ns=9.435", *plusargs],
                            capture_output=True, text=True, timeout=1800)
    text = result.stdout + result.stderr
    failed = "BENCH FAIL" in text or "ERROR" in text or "BENCH PASS" not in text
    refused = sum(int(line.split("NOROOM")[1].split()[0]) for line in text.splitlines()
                  if " NOROOM " in line and "OVERRUN" in line)
    return name, failed, refused, " ".join(plusargs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--count", type=int, default=96)
    parser.add_argument("--seed", type=int, default=38)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda point: run(args.bench, *point), points(args.seed, args.count)))
    failures = 0
    for name, failed, refused, plusargs in results:
        failures += failed
        print(f"{'FAIL' if failed else 'pass'} {name} NOROOM {refused} {plusargs}")
    print(f"{failures} of {len(results)} points failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
