"""Byte-pair streams on the west edge that keep the traffic contract."""

import math
from dataclasses import dataclass

import numpy as np

CLOCK_HZ = 105.984e6
RATE_SUM_BPS = 1.6e9


def bytes_per_cycle(bits_per_second):
    return bits_per_second / 8 / CLOCK_HZ


def dtu_period(d, n, bits_per_second):
    """Smallest DTU_PERIOD for a line of this rate: D*N bytes at the rate, rounded up."""
    return math.ceil(d * n / bytes_per_cycle(bits_per_second))


@dataclass
class Plan:
    line: int
    d: int
    n: int
    period: int
    first_start: int = 0
    count: int = 8
    burst: bool = False
    rate: float = None
    starts: list = None
    bursts: list = None

    def start_of(self, k, previous):
        if self.starts is not None:
            return max(self.starts[k], previous + self.period)
        return max(self.first_start + k * self.period, previous + self.period)

    def bursting(self, k):
        return self.bursts[k] if self.bursts is not None else self.burst

    @property
    def dtus(self):
        return len(self.starts) if self.starts is not None else self.count


@dataclass
class Stream:
    line: np.ndarray
    count: np.ndarray
    start: np.ndarray

    @property
    def cycles(self):
        return len(self.line)


def build(plans, horizon=None):
    """Cycle-by-cycle stream for a set of line plans.

    Each line opens a DTU at first_start + k * period (or at its listed start) at the earliest,
    never sooner than one period after its previous start, and sends it pair by pair.
    A burst line takes the stream whenever it has a DTU open, so it runs at the full pair rate.
    The others share the remaining cycles pair by pair in turn; a line with a rate (bytes per
    cycle) sends no faster than that within its DTU. A DTU of odd length ends with one byte.
    """
    if horizon is None:
        ends = [(p.starts[-1] if p.starts else p.first_start + p.dtus * p.period) + 2 * p.period for p in plans]
        horizon = max(ends) + max(p.d * p.n for p in plans)
    line = np.full(horizon, -1, dtype=np.int8)
    count = np.zeros(horizon, dtype=np.int8)
    start = np.zeros(horizon, dtype=bool)

    state = {
        p.line: {"plan": p, "sent_dtus": 0, "left": 0, "opened": None, "sent": 0,
                 "next": p.start_of(0, -p.period), "burst": False}
        for p in plans
    }
    turn = 0
    order = sorted(state)
    for cycle in range(horizon):
        ready = []
        for index in order:
            entry = state[index]
            plan = entry["plan"]
            if entry["left"] == 0:
                if entry["sent_dtus"] >= plan.dtus or cycle < entry["next"]:
                    continue
            elif plan.rate is not None and not entry["burst"]:
                allowed = plan.rate * (cycle - entry["opened"] + 1)
                if entry["sent"] + 2 > allowed + 1:
                    continue
            ready.append(index)
        if not ready:
            continue
        for index in ready:
            entry = state[index]
            if entry["left"] == 0:
                entry["burst"] = entry["plan"].bursting(entry["sent_dtus"])
        bursting = [index for index in ready if state[index]["burst"]]
        candidates = bursting or ready
        chosen = None
        for offset in range(len(order)):
            index = order[(turn + offset) % len(order)]
            if index in candidates:
                chosen = index
                break
        turn = (order.index(chosen) + 1) % len(order)

        entry = state[chosen]
        plan = entry["plan"]
        if entry["left"] == 0:
            entry["left"] = plan.d * plan.n
            entry["opened"] = cycle
            entry["sent"] = 0
            entry["sent_dtus"] += 1
            if entry["sent_dtus"] < plan.dtus:
                entry["next"] = plan.start_of(entry["sent_dtus"], cycle)
            start[cycle] = True
        pair = min(2, entry["left"])
        entry["left"] -= pair
        entry["sent"] += pair
        line[cycle] = chosen
        count[cycle] = pair
    active = np.nonzero(line >= 0)[0]
    end = int(active[-1]) + 1 if len(active) else 0
    return Stream(line[:end], count[:end], start[:end])
