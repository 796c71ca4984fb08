"""DTU tracker at transaction level: decisions, acknowledgments, slots and release order."""

import argparse
from collections import Counter
from dataclasses import dataclass, field

SID_MODULUS = 4096
HALF_WINDOW = 2048
TAGS = 8
SLOTS = 15
WAIT_MAX = 7
ACK_PIPE = 3
EGRESS_LATENCY = 3

# Decision pipeline of a line, in cycles
DECISION_SPACING = 3
RELEASE_STEP = 2
DROP_DELAY = 3

DROPPED = ("OVERRUN", "LATE", "BAD", "NOROOM", "DUP")
GOOD = ("released", "waiting", "DUP")


@dataclass
class LineSettings:
    n: int = 255
    r: int = 16
    d: int = 16
    dint_delay: int = 0
    wait: int = 0
    giveup: int = 0
    start_sid: int = 0

    @property
    def payload(self):
        return self.d * (self.n - self.r)

    @property
    def pages(self):
        return (self.payload + 255) // 256

    @property
    def latency(self):
        return self.dint_delay + 2 * self.n + 40


@dataclass
class Record:
    tag: int
    last_byte: int
    ack_cycle: int
    slot: int
    done: dict = field(default_factory=dict)
    sid: int = None
    overrun: bool = False
    short: bool = False
    complete: int = None
    decided: int = None
    outcome: str = None


@dataclass
class Ack:
    cycle: int
    line: int
    tag: int
    good: bool
    sid: int
    sid_valid: bool
    outcome: str


@dataclass
class Decision:
    cycle: int
    line: int
    tag: int
    slot: int
    outcome: str


@dataclass
class Release:
    cycle: int
    line: int
    sid: int
    slot: int


@dataclass
class Waiting:
    sid: int
    slot: int
    since: int


class Line:
    def __init__(self, settings):
        self.settings = settings
        self.enabled = False
        self.expected = settings.start_sid
        self.pending = {}
        self.waiting = []
        self.slots = [None] * SLOTS
        self.frees = []
        self.queued = 0
        self.counters = Counter()
        self.delivered = []
        self.last_decision = -DECISION_SPACING
        self.step_free = 0

    def busy(self):
        used = any(owner is not None for owner in self.slots)
        return bool(self.pending or self.waiting or self.queued or used)


class Tracker:
    """Feed it DTU ends, codeword results, overruns and short DTUs in time order, then call advance(cycle).

    With egress=True it also sends released DTUs one at a time at one 4-byte beat per cycle and frees
    their slots; otherwise the caller reports each finished packet with sent(). A DTU is decided once
    all its codeword reports are in, and at the latest in the cycle before its acknowledgment; with
    early=False always then.
    """

    def __init__(self, settings, egress=True, ack_pipe=ACK_PIPE, early=True):
        self.lines = [Line(s) if s is not None else None for s in settings]
        self.egress = egress
        self.early = early
        self.ack_pipe = ack_pipe
        self.acks = []
        self.decisions = []
        self.releases = []
        self.release_queue = []
        self.egress_busy_until = 0
        self.egress_current = None
        self.now = 0
        for index, line in enumerate(self.lines):
            if line is not None:
                self.enable(index, 0)

    # Configuration
    def enable(self, index, cycle):
        line = self.lines[index]
        if not line.enabled and not line.busy():
            line.expected = line.settings.start_sid
        line.enabled = True

    def disable(self, index, cycle):
        self.advance(cycle)
        self.lines[index].enabled = False
        self._flush_if_idle(index, cycle)

    # Events from the deinterleavers, lanes and pool
    def dtu_end(self, index, tag, last_byte, cycle):
        """The DTU's record, or None when it is discarded for want of a tag."""
        self.advance(cycle)
        line = self.lines[index]
        if len(line.pending) >= TAGS or tag in line.pending:
            line.counters["CONTRACT"] += 1
            return None
        slot = None
        for position, owner in enumerate(line.slots):
            if owner is None:
                slot = position
                line.slots[position] = ("decoding", tag)
                break
        record = Record(tag, last_byte, last_byte + line.settings.latency, slot)
        line.pending[tag] = record
        return record

    def codeword_done(self, index, tag, codeword, ok, cycle, fixed=False, sid=None):
        self.advance(cycle)
        line = self.lines[index]
        record = line.pending.get(tag)
        if record is None or record.decided is not None or cycle > record.ack_cycle - self.ack_pipe:
            return
        record.done[codeword] = ok
        if ok and fixed:
            line.counters["CW_FIXED"] += 1
        if not ok:
            line.counters["CW_FAIL"] += 1
        if codeword == 0 and ok:
            record.sid = sid
        if len(record.done) == line.settings.d:
            record.complete = cycle

    def overrun(self, index, tag, cycle):
        self.advance(cycle)
        record = self.lines[index].pending.get(tag)
        if record is not None:
            record.overrun = True

    def short(self, index, tag, cycle):
        self.advance(cycle)
        record = self.lines[index].pending.get(tag)
        if record is not None:
            record.short = True

    def sent(self, index, slot, cycle):
        line = self.lines[index]
        line.slots[slot] = None
        line.queued -= 1
        self._flush_if_idle(index, cycle)

    # Time
    def advance(self, cycle):
        while True:
            due = self._next_event()
            if due is None or due > cycle:
                break
            self.now = max(self.now, due)
            self._step(due)
        self.now = max(self.now, cycle)

    def _step(self, t):
        self._run_egress(t)
        for index, line in enumerate(self.lines):
            if line is None:
                continue

            # Decisions, the freeze time first
            decided = False
            for record in sorted(line.pending.values(), key=lambda r: r.ack_cycle):
                if record.decided is None and record.ack_cycle - 1 <= t:
                    self._decide(index, record, t)
                    decided = True
            # Only the oldest undecided DTU may go early, so a line decides in end order.
            if not decided and self.early:
                for record in sorted(line.pending.values(), key=lambda r: r.ack_cycle):
                    if record.decided is not None:
                        continue
                    if record.complete is not None and record.complete + 2 <= t:
                        if self._early_time(line, record) <= t:
                            self._decide(index, record, t)
                            decided = True
                    break

            # Slots of dropped DTUs
            for entry in [e for e in line.frees if e[0] <= t]:
                line.frees.remove(entry)
                line.slots[entry[1]] = None

            # Release step
            if not decided and t >= line.step_free:
                match = [w for w in line.waiting if w.sid == line.expected]
                if match:
                    line.waiting.remove(match[0])
                    self._release(index, match[0].sid, match[0].slot, t)
                    line.step_free = t + RELEASE_STEP
                    decided = True

            # Acknowledgments
            for tag, record in sorted(line.pending.items(), key=lambda item: item[1].ack_cycle):
                if record.ack_cycle <= t:
                    del line.pending[tag]
                    self._acknowledge(index, record)
            if not decided:
                self._give_up(index, t)
            self._flush_if_idle(index, t)
        self._run_egress(t)

    def _early_time(self, line, record):
        """First cycle an early decision may take: decisions stay DECISION_SPACING apart and a
        freeze-time decision never waits."""
        when = max(record.complete + 2, line.last_decision + DECISION_SPACING)
        freezes = sorted(r.ack_cycle - 1 for r in line.pending.values() if r.decided is None and r is not record)
        moved = True
        while moved:
            moved = False
            for freeze in freezes:
                if when <= freeze < when + DECISION_SPACING:
                    when = freeze + DECISION_SPACING
                    moved = True
        return min(when, record.ack_cycle - 1)

    def _next_event(self):
        candidates = []
        for line in self.lines:
            if line is None:
                continue
            for record in line.pending.values():
                candidates.append(record.ack_cycle)
                if record.decided is None:
                    candidates.append(record.ack_cycle - 1)

                    # An early decision found due but not taken waits for an older DTU, so try
                    # again in the next cycle.
                    if self.early and record.complete is not None:
                        candidates.append(max(self._early_time(line, record), self.now + 1))
            candidates += [when for when, _ in line.frees]
            if any(w.sid == line.expected for w in line.waiting):
                candidates.append(max(line.step_free, self.now))
            if line.waiting and line.settings.giveup:
                candidates.append(min(w.since for w in line.waiting) + line.settings.giveup)
        if self.egress and self.egress_current is not None:
            candidates.append(self.egress_busy_until)
        if self.egress and self.egress_current is None and self.release_queue:
            candidates.append(self.now)
        return min(candidates) if candidates else None

    def _decide(self, index, record, cycle):
        line = self.lines[index]
        if record.overrun:
            outcome = "OVERRUN"
        elif len(record.done) < line.settings.d:
            outcome = "LATE"
        elif not all(record.done.values()):
            outcome = "BAD"
        elif record.slot is None or record.short:
            outcome = "NOROOM"
        else:
            outcome = self._dispose(index, record, cycle)
        record.outcome = outcome
        record.decided = cycle
        line.last_decision = cycle
        line.step_free = max(line.step_free, cycle + 1)
        if outcome in DROPPED:
            line.counters[outcome] += 1
            if record.slot is not None:
                line.frees.append((cycle + DROP_DELAY, record.slot))
        self.decisions.append(Decision(cycle, index, record.tag, record.slot, outcome))

    def _acknowledge(self, index, record):
        sid_valid = record.done.get(0, False)
        sid = record.sid if sid_valid else 0
        good = record.outcome in GOOD
        self.acks.append(Ack(record.ack_cycle, index, record.tag, good, sid, sid_valid, record.outcome))

    def _dispose(self, index, record, cycle):
        line = self.lines[index]
        if any(w.sid == record.sid for w in line.waiting):
            return "DUP"
        distance = (record.sid - line.expected) % SID_MODULUS
        if distance == 0:
            self._release(index, record.sid, record.slot, cycle)
            return "released"
        if distance >= HALF_WINDOW:
            return "DUP"
        if len(line.waiting) < line.settings.wait:
            line.slots[record.slot] = ("waiting", record.sid)
            line.waiting.append(Waiting(record.sid, record.slot, cycle))
            return "waiting"
        return "NOROOM"

    def _release(self, index, sid, slot, cycle):
        line = self.lines[index]
        line.slots[slot] = ("queued", sid)
        line.queued += 1
        line.expected = (sid + 1) % SID_MODULUS
        line.counters["GOOD"] += 1
        line.delivered.append(sid)
        release = Release(cycle, index, sid, slot)
        self.releases.append(release)
        self.release_queue.append(release)

    def _give_up(self, index, cycle):
        line = self.lines[index]
        if not line.waiting or not line.settings.giveup:
            return
        if min(w.since for w in line.waiting) + line.settings.giveup > cycle:
            return
        nearest = min(line.waiting, key=lambda w: (w.sid - line.expected) % SID_MODULUS)
        line.counters["LOST"] += (nearest.sid - line.expected) % SID_MODULUS
        line.expected = nearest.sid
        for waiting in line.waiting:
            waiting.since = cycle

    def _flush_if_idle(self, index, cycle):
        line = self.lines[index]
        if line.enabled or line.pending or not line.waiting:
            return
        for waiting in sorted(line.waiting, key=lambda w: (w.sid - line.expected) % SID_MODULUS):
            line.counters["LOST"] += (waiting.sid - line.expected) % SID_MODULUS
            line.expected = waiting.sid
            line.waiting.remove(waiting)
            self._release(index, waiting.sid, waiting.slot, cycle)

    def next_offer(self):
        """The egress takes the oldest offer, the lower line first on a tie."""
        if not self.release_queue:
            return None
        offer = min(self.release_queue, key=lambda r: (r.cycle, r.line))
        self.release_queue.remove(offer)
        return offer

    def _run_egress(self, cycle):
        if not self.egress:
            return
        if self.egress_current is not None and self.egress_busy_until <= cycle:
            release = self.egress_current
            self.egress_current = None
            self.sent(release.line, release.slot, self.egress_busy_until)
        if self.egress_current is None and self.release_queue:
            release = self.next_offer()
            beats = (self.lines[release.line].settings.payload + 3) // 4
            start = max(cycle, release.cycle)
            self.egress_current = release
            self.egress_busy_until = start + EGRESS_LATENCY + beats

    def busy(self, index):
        return self.lines[index].busy()

    def counters(self, index):
        return dict(self.lines[index].counters)


def example():
    """A gap on line 0, its retransmission, a duplicate of a waiting DTU and one of a delivered DTU."""
    settings = LineSettings(n=64, r=8, d=2, dint_delay=100, wait=3)
    tracker = Tracker([settings, None, None, None])
    sids = [0, 1, 2, 3, 2, 1, 0]
    failed = {1: 0}
    cycle = 0
    for count, sid in enumerate(sids):
        tag = count % TAGS
        cycle += 300
        tracker.dtu_end(0, tag, cycle - 2, cycle)
        for codeword in range(settings.d):
            ok = failed.get(count) != codeword
            tracker.codeword_done(0, tag, codeword, ok, cycle + 50, sid=sid)
        tracker.advance(cycle + 299)
    tracker.advance(cycle + 5000)
    return tracker


def main():
    parser = argparse.ArgumentParser(description="DTU tracker rules")
    parser.add_argument("--example", action="store_true")
    arguments = parser.parse_args()
    if arguments.example:
        tracker = example()
        for ack in tracker.acks:
            print(f"cycle {ack.cycle:6d} line {ack.line} sid {ack.sid:4d} valid {int(ack.sid_valid)} "
                  f"good {int(ack.good)} {ack.outcome}")
        print("delivered", tracker.lines[0].delivered, "counters", tracker.counters(0))


if __name__ == "__main__":
    main()
