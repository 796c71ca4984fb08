"""DTU tracker at transaction level: dispositions, acknowledgments, slots and release order."""

import argparse
from collections import Counter
from dataclasses import dataclass, field

SID_MODULUS = 4096
HALF_WINDOW = 2048
TAGS = 4
ACK_PIPE = 3
EGRESS_LATENCY = 3


@dataclass
class LineSettings:
    n: int = 255
    r: int = 16
    d: int = 16
    dint_delay: int = 0
    buf_base: int = 0
    buf_slots: int = 1
    giveup: int = 0
    start_sid: int = 0

    @property
    def payload(self):
        return self.d * (self.n - self.r)

    @property
    def slot_words(self):
        return (self.payload + 7) // 8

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
        self.slots = [None] * settings.buf_slots
        self.queued = 0
        self.counters = Counter()
        self.delivered = []

    def free_slots(self):
        return sum(1 for owner in self.slots if owner is None)

    def busy(self):
        used = any(owner is not None for owner in self.slots)
        return bool(self.pending or self.waiting or self.queued or used)


class Tracker:
    """Feed it DTU ends, codeword results and overruns in time order, then call advance(cycle).

    With egress=True it also sends released DTUs one at a time at one 4-byte beat per cycle
    and frees their slots; otherwise the caller reports each finished packet with sent().
    With early=True a DTU is disposed of as soon as its last codeword is done, and only its
    acknowledgment waits for the fixed time.
    """

    def __init__(self, settings, egress=True, ack_pipe=ACK_PIPE, early=False):
        self.lines = [Line(s) if s is not None else None for s in settings]
        self.egress = egress
        self.early = early
        self.ack_pipe = ack_pipe
        self.acks = []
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

    # Events from the deinterleavers and lanes
    def dtu_end(self, index, tag, last_byte, cycle):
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
        return slot

    def codeword_done(self, index, tag, codeword, ok, cycle, fixed=False, sid=None):
        self.advance(cycle)
        line = self.lines[index]
        record = line.pending.get(tag)
        if record is None or cycle > record.ack_cycle - self.ack_pipe:
            return
        record.done[codeword] = ok
        if ok and fixed:
            line.counters["CW_FIXED"] += 1
        if not ok:
            line.counters["CW_FAIL"] += 1
        if codeword == 0 and ok:
            record.sid = sid
        if self.early and len(record.done) == line.settings.d and not record.overrun:
            record.outcome = self._decide(index, record, cycle)

    def overrun(self, index, tag, cycle):
        self.advance(cycle)
        record = self.lines[index].pending.get(tag)
        if record is not None:
            record.overrun = True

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
            self._run_egress(due)
            for index, line in enumerate(self.lines):
                if line is None:
                    continue
                for tag, record in sorted(line.pending.items(), key=lambda item: item[1].ack_cycle):
                    if record.ack_cycle <= due:
                        del line.pending[tag]
                        self._acknowledge(index, record)
                self._give_up(index, due)
                self._flush_if_idle(index, due)
            self._run_egress(due)
        self.now = max(self.now, cycle)

    def _next_event(self):
        candidates = []
        for line in self.lines:
            if line is None:
                continue
            candidates += [r.ack_cycle for r in line.pending.values()]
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
        elif record.slot is None:
            outcome = "NOROOM"
        else:
            outcome = self._dispose(index, record, cycle)
        if outcome in ("OVERRUN", "LATE", "BAD", "NOROOM", "DUP"):
            line.counters[outcome] += 1
            if record.slot is not None:
                line.slots[record.slot] = None
        return outcome

    def _acknowledge(self, index, record):
        sid_valid = record.done.get(0, False)
        sid = record.sid if sid_valid else 0
        outcome = record.outcome or self._decide(index, record, record.ack_cycle)
        good = outcome in ("released", "waiting", "DUP")
        self.acks.append(Ack(record.ack_cycle, index, record.tag, good, sid, sid_valid, outcome))

    def _dispose(self, index, record, cycle):
        line = self.lines[index]
        distance = (record.sid - line.expected) % SID_MODULUS
        if distance == 0:
            self._release(index, record.sid, record.slot, cycle)
            self._release_in_order(index, cycle)
            return "released"
        if distance >= HALF_WINDOW:
            return "DUP"
        if any(w.sid == record.sid for w in line.waiting):
            return "DUP"
        if line.free_slots() >= 1:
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

    def _release_in_order(self, index, cycle):
        line = self.lines[index]
        while True:
            match = [w for w in line.waiting if w.sid == line.expected]
            if not match:
                return
            line.waiting.remove(match[0])
            self._release(index, match[0].sid, match[0].slot, cycle)

    def _give_up(self, index, cycle):
        line = self.lines[index]
        if not line.waiting or not line.settings.giveup:
            return
        if min(w.since for w in line.waiting) + line.settings.giveup > cycle:
            return
        nearest = min(line.waiting, key=lambda w: (w.sid - line.expected) % SID_MODULUS)
        line.counters["LOST"] += (nearest.sid - line.expected) % SID_MODULUS
        line.expected = nearest.sid
        self._release_in_order(index, cycle)

    def _flush_if_idle(self, index, cycle):
        line = self.lines[index]
        if line.enabled or line.pending or not line.waiting:
            return
        for waiting in sorted(line.waiting, key=lambda w: (w.sid - line.expected) % SID_MODULUS):
            line.counters["LOST"] += (waiting.sid - line.expected) % SID_MODULUS
            line.expected = waiting.sid
            line.waiting.remove(waiting)
            self._release(index, waiting.sid, waiting.slot, cycle)

    def _run_egress(self, cycle):
        if not self.egress:
            return
        if self.egress_current is not None and self.egress_busy_until <= cycle:
            release = self.egress_current
            self.egress_current = None
            self.sent(release.line, release.slot, self.egress_busy_until)
        if self.egress_current is None and self.release_queue:
            release = self.release_queue.pop(0)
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
    settings = LineSettings(n=64, r=8, d=2, dint_delay=100, buf_slots=4)
    tracker = Tracker([settings, None, None, None])
    sids = [0, 1, 2, 3, 2, 1, 0]
    failed = {1: 0}
    cycle = 0
    for tag_count, sid in enumerate(sids):
        tag = tag_count % TAGS
        cycle += 300
        tracker.dtu_end(0, tag, cycle - 2, cycle)
        for codeword in range(settings.d):
            ok = failed.get(tag_count) != codeword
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
