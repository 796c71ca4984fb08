"""Cycle model of the deinterleave read-out, the lanes, the reorder pool and its RAM ports."""

import bisect
from collections import deque
from dataclasses import dataclass, replace

import numpy as np

from . import deinterleave, latency, tracker

NEVER = 1 << 40
IDLE, ACTIVE, WAITING = 0, 1, 2

# Reorder pool: 2,048 words of 8 bytes in 64 pages, bank = word address bit 0
PAGES = 64
PAGE_BYTES = 256
PAGE_WORDS = PAGE_BYTES // 8

# Ring words at which a waiting close line may open a codeword
WAITING_WORDS = 56


@dataclass
class Timing:
    write_delay: int = 2
    done_delay: int = 1
    step_cycles: int = 2
    word_delay: int = 4
    read_latency: int = 2
    pop_delay: int = 1
    bm_extra: int = latency.BM_EXTRA
    forney_pipe: int = latency.FORNEY_PIPE
    correction_cycles: int = latency.CORRECTION_CYCLES
    ring_words: int = 64
    pw_depth: int = 2
    payload_hold: int = 2
    writeback_delay: int = 3
    egress_words: int = 3
    ack_pipe: int = latency.ACK_PIPE


@dataclass
class LineConfig:
    n: int = 255
    r: int = 16
    d: int = 16
    dtu_period: int = 8644
    dint_delay: int = 0
    wait: int = 0

    @property
    def t(self):
        return self.r // 2

    @property
    def payload(self):
        return self.d * (self.n - self.r)

    @property
    def pages(self):
        return (self.payload + PAGE_BYTES - 1) // PAGE_BYTES

    @property
    def words(self):
        return (self.payload + 7) // 8

    @property
    def contract(self):
        return latency.Contract(self.n, self.r, self.d, self.dtu_period)


@dataclass(frozen=True)
class Rules:
    """Arbitration choices.

    key: how urgent a line is. "margin" is the read index minus the write index, in units, while
    the line's next block is being written, and nothing otherwise. "slack" is the cycles left
    before the next block could reach the first unread unit at the full pair rate, including the
    cycles until that block may start (DTU_PERIOD after this one), and lines go strictly by it.
    "urgent" goes by slack only below threshold cycles and serves the oldest block otherwise.
    tie: "line" breaks ties by the lowest line, "age" by the oldest block.
    syndrome: how a lane picks the ring it reads next. "round_robin" and "fifo" go across lines,
    "priority" follows the read-out's order, and "urgent" serves the read-out's most urgent line
    first (seen urgent_delay cycles late) and the others round robin. The read-out names a line
    only while it holds one of its blocks, and with "urgent_any" also while the line's next block
    is written and its rings still hold words of the last one. "close_due" gives the lanes two
    ordered sets, seen urgent_delay cycles late, and each lane takes the first close line it can
    fetch from, else the first due line, else round robin (see _lane_order). "line_order" gives the
    lanes critical and close lines and one order of all lines that puts the oldest block first,
    and each lane takes the first critical line, then the first close line in that order, then the
    first line in it (see _line_order). "critical_order" is the same without the close lines: the
    first critical line, else the first line in the order.
    critical: slack in cycles below which a line is critical.
    unpaired: the unpaired codeword of an odd-depth block goes to the lane that the previous such
    block of its own "line" did not take, or of any line ("shared"), decided when the read-out
    takes the block's first step.
    bank: which client goes first on a reorder bank, corrections ("cr") or payload writes ("pw").
    queue: finished syndrome sets that can leave their line contexts before the solver takes them.
    ring: for D = 1 and 2 (stride 1), "restart" puts every block at address 0, "hold" does the same
    but writes unit 0 one cycle late, and "wrap" carries the address on across blocks so the RAM is
    one ring of 1,024 units. Urgency is counted as for "restart" either way, so the ring only adds
    lead.
    done: the read-out learns of a finished block when its last unit is "written", or when the
    last pair is "taken", one cycle sooner where that pair completes two units.
    release: a DTU is decided at its freeze time before the acknowledgment ("ack"), or as soon as
    its last codeword is reported ("done"); the acknowledgment keeps its fixed time either way.
    """

    key: str = "urgent"
    tie: str = "age"
    syndrome: str = "critical_order"
    unpaired: str = "shared"
    bank: str = "pw"
    queue: int = 2
    threshold: int = latency.URGENT
    critical: int = 128
    urgent_delay: int = 3
    ring: str = "hold"
    done: str = "taken"
    release: str = "done"
    errors: int = None


BUILT = Rules()
CLOSE_DUE = Rules(syndrome="close_due", unpaired="line")
CLOSE_FIRST = Rules(syndrome="line_order", critical=64)
PROPOSED = Rules(syndrome="priority", unpaired="line", ring="wrap")
SPECIFIED = Rules(key="margin", tie="line", syndrome="round_robin", unpaired="line", bank="cr", queue=0,
                  ring="restart", done="written", release="ack")


class Block:
    __slots__ = (
        "line", "seq", "tag", "geometry", "steps", "start", "last_byte", "done_cycle",
        "read_issue", "reads", "step", "lane_base", "wr_index", "cw_done", "overrun", "lost",
        "margin_units", "margin_cycles", "sid", "failed", "resident", "ring_base",
        "registered", "record", "slot", "pages", "short", "dropped", "writes_left",
    )

    def __init__(self, line, seq, geometry, steps, start):
        self.line = line
        self.seq = seq
        self.tag = seq % tracker.TAGS
        self.geometry = geometry
        self.steps = steps
        self.start = start
        self.last_byte = None
        self.done_cycle = None
        self.read_issue = [NEVER] * geometry.units
        self.reads = 0
        self.step = 0
        self.lane_base = 0
        self.wr_index = 0
        self.cw_done = [None] * geometry.d
        self.overrun = False
        self.lost = False
        self.margin_units = None
        self.margin_cycles = None
        self.sid = seq % tracker.SID_MODULUS
        self.failed = False
        self.resident = 0
        self.ring_base = 0
        self.registered = False
        self.record = None
        self.slot = None
        self.pages = {}
        self.short = False
        self.dropped = False
        self.writes_left = [0] * geometry.d

    @property
    def refused(self):
        """Its payload and corrections no longer go to the pool."""
        return self.registered and (self.slot is None or self.short or self.dropped)


class Word:
    __slots__ = ("block", "line", "codeword", "index", "count", "written", "data", "left", "last")

    def __init__(self, block, codeword, index, count, last):
        self.block = block
        self.line = block.line
        self.codeword = codeword
        self.index = index
        self.count = count
        self.last = last
        self.written = NEVER
        self.data = NEVER
        self.left = count


class PayloadWrite:
    """Four payload bytes or fewer. A write across a page boundary goes as two parts, low part first."""

    __slots__ = ("block", "codeword", "parts")

    def __init__(self, block, codeword, first, count):
        self.block = block
        self.codeword = codeword
        boundary = (first // PAGE_BYTES + 1) * PAGE_BYTES
        if first + count > boundary:
            pieces = [(first, boundary - first), (boundary, first + count - boundary)]
        else:
            pieces = [(first, count)]
        self.parts = [(start, length, sorted({start >> 3, (start + length - 1) >> 3})) for start, length in pieces]


class Solved:
    __slots__ = ("block", "codeword", "ready", "chien_end", "remaining", "last_write", "queued")

    def __init__(self, block, codeword, ready):
        self.block = block
        self.codeword = codeword
        self.ready = ready
        self.chien_end = NEVER
        self.remaining = 0
        self.last_write = 0
        self.queued = False


class Lane:
    def __init__(self, index):
        self.index = index
        self.rings = [deque() for _ in range(4)]
        self.context = [IDLE] * 4
        self.current = None
        self.prefetch = None
        self.finished = deque()
        self.solving = []
        self.corrections = deque()
        self.correction_free = 0
        self.bm_free = 0
        self.chien_free = 0
        self.payload_writes = deque()
        self.payload_held = 0
        self.bytes = 0
        self.bytes_by_line = [0] * 4
        self.turn = 0
        self.writes = 0
        self.reads = 0
        self.idle = 0
        self.stall_context = 0
        self.stall_payload = 0


class Urgency(dict):
    """Urgency of each line in one cycle, worked out when first asked for."""

    def __init__(self, simulation, t):
        super().__init__()
        self.simulation = simulation
        self.t = t

    def __missing__(self, index):
        value = self.simulation._urgency(index, self.t)
        self[index] = value
        return value


class Simulation:
    """One run over a stream. Lines without a configuration are disabled.

    sids and failed give, per line, the SID of each DTU in order and the DTU indices whose
    codeword 1 fails; by default SIDs count from 0 and every codeword decodes with t corrections.
    """

    def __init__(self, configs, stream, rules=BUILT, timing=None, sids=None, failed=None, pages=PAGES):
        self.configs = configs
        self.stream = stream
        self.rules = rules
        self.timing = timing or Timing()
        self.sids = sids or {}
        self.failed = failed or {}
        self.lines = [index for index, c in enumerate(configs) if c is not None]
        self.geometry = {}
        self.steps = {}
        self.last_position = {}
        for index in self.lines:
            c = configs[index]
            geometry = deinterleave.Geometry(c.d, c.n)
            self.geometry[index] = geometry
            self.steps[index] = deinterleave.read_steps(geometry)
            self.last_position[index] = deinterleave.unit_last_position(geometry).tolist()

        # Deinterleavers
        self.blocks = {index: [] for index in self.lines}
        self.open_block = {index: None for index in self.lines}
        self.received = {index: 0 for index in self.lines}
        self.next_unit = {index: 0 for index in self.lines}
        self.write_queue = {index: deque() for index in self.lines}
        self.last_write_slot = {index: -1 for index in self.lines}
        self.wrap = {index: self.rules.ring == "wrap" and configs[index].d <= 2 for index in self.lines}
        self.written_total = {index: 0 for index in self.lines}
        self.read_total = {index: 0 for index in self.lines}
        self.occupant = {index: [None] * deinterleave.RAM_WORDS for index in self.lines if self.wrap[index]}

        # Read-out
        self.current = {index: None for index in self.lines}
        self.pending = {index: None for index in self.lines}
        self.engine_free = 0
        self.lane_next = {index: 0 for index in self.lines}
        self.shared_lane = 0
        self.credit = [[self.timing.ring_words] * 4 for _ in range(2)]
        self.peak_ring = [[0] * 4 for _ in range(2)]
        self.deliveries = {}
        self.credit_returns = {}
        self.done_events = {}
        self.lost_blocks = 0

        # Lanes and reorder pool
        self.lanes = [Lane(k) for k in range(2)]
        self.reserved = {}
        self.egress = None
        self.free_pages = [True] * pages
        self.page_frees = {}
        self.urgent_seen = deque([None] * self.rules.urgent_delay)
        self.urgent_now = None

        # Tracker
        settings = [None] * 4
        for index in self.lines:
            c = configs[index]
            settings[index] = tracker.LineSettings(n=c.n, r=c.r, d=c.d, dint_delay=c.dint_delay, wait=c.wait)
        self.tracker = tracker.Tracker(
            settings, egress=False, ack_pipe=self.timing.ack_pipe, early=self.rules.release == "done"
        )
        self.tracker_events = {}
        self.by_tag = {}
        self.by_slot = {}
        self.decisions_seen = 0

        # Records
        self.horizon = stream.cycles + 400000
        self.port_a = {index: [] for index in self.lines}
        self.port_b = {index: [] for index in self.lines}
        self.bank_use = [dict(cr=0, pw=0, egress=0) for _ in range(2)]
        self.bank_cycles = [[] for _ in range(2)]
        self.pages_used = 0
        self.pool_peak_pages = 0
        self.pool_peak_cycle = None
        self.pool_peak_bytes = 0
        self.resident_bytes = 0
        self.short_blocks = 0
        self.cycle = 0

    # Input and deinterleaver writes
    def _input(self, t):
        if t >= self.stream.cycles:
            return
        index = int(self.stream.line[t])
        if index < 0:
            return
        count = int(self.stream.count[t])
        c = self.configs[index]
        if self.stream.start[t]:
            seq = len(self.blocks[index])
            block = Block(index, seq, self.geometry[index], self.steps[index], t)
            if index in self.sids:
                block.sid = self.sids[index][seq] % tracker.SID_MODULUS
            block.failed = seq in self.failed.get(index, ())
            if seq > 0:
                previous = self.blocks[index][-1]
                block.ring_base = (previous.ring_base + previous.geometry.units) % deinterleave.RAM_WORDS
            self.blocks[index].append(block)
            self.open_block[index] = block
            self.received[index] = 0
            self.next_unit[index] = 0
        block = self.open_block[index]
        if block is None:
            return
        self.received[index] += count
        positions = self.last_position[index]
        while self.next_unit[index] < len(positions) and positions[self.next_unit[index]] < self.received[index]:
            slot = max(t + self.timing.write_delay, self.last_write_slot[index] + 1)
            if self.rules.ring == "hold" and c.d <= 2 and self.next_unit[index] == 0:
                slot += 1
            self.last_write_slot[index] = slot
            self.write_queue[index].append((slot, block, self.next_unit[index]))
            self.next_unit[index] += 1
        if self.received[index] == c.d * c.n:
            block.last_byte = t
            self.open_block[index] = None
            self._schedule(self.tracker_events, t + 2, ("end", block))

            # The read-out may start before a queued last unit is written, because it reads that
            # unit last; waiting for it would cost the one cycle that D = 3 cannot spare.
            if self.rules.done == "taken":
                block.done_cycle = t + self.timing.write_delay
                self._schedule(self.done_events, block.done_cycle + self.timing.done_delay, block)

    def _writes(self, t):
        for index in self.lines:
            queue = self.write_queue[index]
            while queue and queue[0][0] == t:
                _, block, unit = queue.popleft()
                self.port_a[index].append(t)
                if self.wrap[index]:
                    self._check_ring(index, block, unit, t)
                else:
                    previous = self.blocks[index][block.seq - 1] if block.seq > 0 else None
                    if previous is not None and not previous.lost:
                        self._check_lead(previous, unit, t)
                self.written_total[index] += 1
                block.wr_index = unit + 1
                if self.rules.done == "written" and unit == block.geometry.units - 1:
                    block.done_cycle = t
                    self._schedule(self.done_events, t + self.timing.done_delay, block)

    def _check_ring(self, index, block, unit, t):
        """With the RAM as one ring, a write must not reach a unit that was not read yet."""
        address = (block.ring_base + unit) % deinterleave.RAM_WORDS
        occupant = self.occupant[index][address]
        self.occupant[index][address] = (block, unit)
        if occupant is None:
            return
        previous, old_unit = occupant
        lead = deinterleave.RAM_WORDS - (self.written_total[index] - self.read_total[index])
        if previous.margin_units is None or lead < previous.margin_units:
            previous.margin_units = lead
        issued = previous.read_issue[old_unit]
        if issued < t:
            if previous.margin_cycles is None or t - issued < previous.margin_cycles:
                previous.margin_cycles = t - issued
        elif not previous.overrun and not previous.lost:
            previous.overrun = True
            self._schedule(self.tracker_events, t, ("overrun", previous))

    def _check_lead(self, previous, unit, t):
        """Unit m of a block overwrites index m of the block before, so that read must come first."""
        issued = previous.read_issue[unit]
        reads_before = bisect.bisect_left(previous.read_issue, t)
        if reads_before < len(previous.read_issue):
            lead = reads_before - unit
            if previous.margin_units is None or lead < previous.margin_units:
                previous.margin_units = lead
        if issued < t:
            if previous.margin_cycles is None or t - issued < previous.margin_cycles:
                previous.margin_cycles = t - issued
        elif not previous.overrun:
            previous.overrun = True
            self._schedule(self.tracker_events, t, ("overrun", previous))

    # Read-out
    def _block_done(self, t):
        for block in self.done_events.pop(t, []):
            index = block.line

            # A DTU discarded for want of a tag never reaches the read-out.
            if block.registered and block.record is None:
                block.lost = True
                continue
            if self.rules.unpaired == "line":
                block.lane_base = self.lane_next[index]
                self.lane_next[index] = (self.lane_next[index] + self.configs[index].d) % 2
            if self.current[index] is None:
                self.current[index] = block
            elif self.pending[index] is None:
                self.pending[index] = block
            else:
                lost = self.pending[index]
                lost.lost = True
                self.lost_blocks += 1
                if not lost.overrun:
                    lost.overrun = True
                    self._schedule(self.tracker_events, t, ("overrun", lost))
                self.pending[index] = block

    def _urgency(self, index, t):
        """Smaller is more urgent; the read-out and, with the priority rule, the syndrome unit use it."""
        block = self.current[index]
        writing = self.open_block[index]
        if self.rules.key == "margin":
            if block is None or writing is None or writing.seq <= block.seq:
                return NEVER
            return block.reads - writing.wr_index
        c = self.configs[index]
        if block is None:
            # Words still in the rings must make room before the next block is read.
            if writing is not None:
                return (c.d * c.n - self.received[index]) // 2
            if not self.blocks[index]:
                return NEVER
            return max(0, self.blocks[index][-1].start + c.dtu_period - t) + c.d * c.n // 2
        if self.pending[index] is not None:
            return -NEVER
        if writing is not None and writing.seq > block.seq:
            return 2 * (block.reads - writing.wr_index)
        return max(0, block.start + c.dtu_period - t) + 2 * block.reads

    def _tie(self, index, block):
        return block.done_cycle if self.rules.tie == "age" else index

    def _order(self, index, block, urgency):
        """Sort key of a line for the read-out, and of a ring head word for the syndrome unit."""
        value = urgency[index]
        if self.rules.key == "urgent":
            if value < self.rules.threshold:
                return (0, value, index)
            return (1, self._tie(index, block), index)
        return (value, self._tie(index, block), index)

    def _urgent_line(self, urgency):
        """The line the read-out names to the lanes: the most urgent one below the threshold."""
        limit = self.rules.threshold // 2 if self.rules.key == "margin" else self.rules.threshold
        best = None
        for index in self.lines:
            if self.current[index] is None and self.rules.syndrome == "urgent":
                continue
            value = urgency[index]
            if value < limit and (best is None or (value, index) < best):
                best = (value, index)
        return None if best is None else best[1]

    def _lane_order(self, urgency, t):
        """Close and due lines for the lanes, each list in the order the lanes try them.

        A line whose block the read-out holds is close and due while it is urgent, by its slack. A
        line without a block counts only while it has a DTU open or words in a ring. Its close
        slack is the later of its open block's completion at the full pair rate and its next start,
        or the next start plus a whole block when no DTU is open, and a next start 256 or more
        cycles away never makes it close. Its due slack is the completion alone while a DTU is open.
        The completion counts two cycles per unit still to be written, as the RTL does, where
        urgent_any counts the bytes still to come.
        """
        close, due = [], []
        limit = self.rules.threshold
        margin = self.rules.key == "margin"
        for index in self.lines:
            if self.current[index] is not None:
                value = urgency[index]
                if value < (limit // 2 if margin else limit):
                    close.append((value, index))
                    due.append((value, index))
                continue

            # The margin key counts in units and has no slack for a line without a block.
            if margin:
                continue
            writing = self.open_block[index]
            in_rings = any(self.credit[lane][index] < self.timing.ring_words for lane in (0, 1))
            if writing is None and not in_rings:
                continue

            c = self.configs[index]
            units = self.geometry[index].units
            start_wait = max(0, self.blocks[index][-1].start + c.dtu_period - t)
            complete = None if writing is None else 2 * max(0, units - 1 - writing.wr_index)
            if start_wait >= limit:
                name = NEVER
            elif complete is not None:
                name = max(complete, start_wait)
            else:
                name = start_wait + 2 * units
            if name < limit:
                close.append((name, index))
            due_slack = name if complete is None else complete
            if due_slack < limit:
                due.append((due_slack, index))
        return [index for _, index in sorted(close)], [index for _, index in sorted(due)]

    def _line_order(self, urgency, t):
        """Critical lines by slack, close lines, waiting lines and one order of all lines for the lanes.

        Close and its slack are as for _lane_order. A line is critical when it is close and below
        rules.critical cycles of that slack, and waiting while the read-out holds its block and its next DTU has not started.
        The order puts due lines first by due slack, then lines without a block whose rings hold
        words by the same slack, then lines with a block by the block's age, then the rest, ties to
        the lower line. Unlike _lane_order, a line with a block is never due.
        """
        limit = self.rules.threshold
        critical, close, waiting, keys = [], set(), set(), []
        for index in self.lines:
            block = self.current[index]
            writing = self.open_block[index]
            if block is not None:
                value = urgency[index]
                if value < limit:
                    close.add(index)
                if value < self.rules.critical:
                    critical.append((value, index))
                if writing is None:
                    waiting.add(index)
                keys.append(((2, block.done_cycle), index))
                continue

            in_rings = any(self.credit[lane][index] < self.timing.ring_words for lane in (0, 1))
            if writing is None and not in_rings:
                keys.append(((3, 0), index))
                continue
            c = self.configs[index]
            units = self.geometry[index].units
            start_wait = max(0, self.blocks[index][-1].start + c.dtu_period - t)
            complete = None if writing is None else 2 * max(0, units - 1 - writing.wr_index)
            if start_wait >= limit:
                name = NEVER
            elif complete is not None:
                name = max(complete, start_wait)
            else:
                name = start_wait + 2 * units
            due_slack = name if complete is None else complete
            if name < limit:
                close.add(index)
            if name < self.rules.critical:
                critical.append((name, index))
            if due_slack < limit:
                keys.append(((0, due_slack), index))
            elif in_rings:
                keys.append(((1, due_slack), index))
            else:
                keys.append(((3, 0), index))
        order = [index for _, index in sorted(keys)]
        return [index for _, index in sorted(critical)], close, waiting, order

    def _lane_base(self, block):
        """Lane of the block's even codewords; a block not yet begun takes the shared toggle."""
        if self.rules.unpaired == "shared" and block.step == 0:
            return self.shared_lane
        return block.lane_base

    def _readout(self, t, urgency):
        for lane, index in self.credit_returns.pop(t, []):
            self.credit[lane][index] += 1
        if t < self.engine_free:
            return
        best = None
        for index in self.lines:
            block = self.current[index]
            if block is None:
                continue
            step = block.steps[block.step]
            base = self._lane_base(block)
            if any(self.credit[(base + w[0]) % 2][index] < 1 for w in step.words):
                continue
            key = self._order(index, block, urgency)
            if best is None or key < best[0]:
                best = (key, index)
        if best is None:
            return

        index = best[1]
        block = self.current[index]
        step = block.steps[block.step]
        if self.rules.unpaired == "shared" and block.step == 0:
            block.lane_base = self.shared_lane
            self.shared_lane ^= self.configs[index].d % 2
        for offset, k in enumerate(step.indices):
            block.read_issue[k] = t + offset
            self.port_b[index].append(t + offset)
        block.reads += len(step.indices)
        self.read_total[index] += len(step.indices)
        last_word = block.geometry.words_per_codeword - 1
        for codeword, word_index, count in step.words:
            lane = (block.lane_base + codeword) % 2
            self.credit[lane][index] -= 1
            used = self.timing.ring_words - self.credit[lane][index]
            self.peak_ring[lane][index] = max(self.peak_ring[lane][index], used)
            word = Word(block, codeword, word_index, count, word_index == last_word)
            self._schedule(self.deliveries, t + self.timing.word_delay, (lane, word))
        block.step += 1
        if block.step == len(block.steps):
            self.current[index] = self.pending[index]
            self.pending[index] = None
        self.engine_free = t + self.timing.step_cycles

    # Lanes
    def _lane_cycle(self, lane, t, writing, urgency):
        for word in writing:
            word.written = t
            lane.rings[word.line].append(word)
            lane.writes += 1

        # Solver takes the oldest finished syndrome set
        if lane.finished and lane.finished[0].ready <= t and lane.bm_free <= t:
            self._solve(lane, lane.finished.popleft(), t)

        # Syndrome unit, one byte per cycle
        if lane.current is None and lane.prefetch is not None:
            lane.current = lane.prefetch
            lane.prefetch = None
        word = lane.current
        consumed = False
        if word is not None and word.data <= t:
            go = True
            if word.left == word.count:
                go = self._start_word(lane, word)
            if go:
                consumed = True
                word.left -= 1
                lane.bytes += 1
                lane.bytes_by_line[word.line] += 1
                if word.left == 0:
                    if word.last:
                        lane.context[word.line] = WAITING
                        lane.finished.append(Solved(word.block, word.codeword, t + 1))
                        self._queue_finished(lane)
                    lane.current = None
        if not consumed and any(lane.rings):
            lane.idle += 1

        # Next word into the prefetch register on a cycle without a ring write
        if lane.prefetch is None and not writing:
            choice = self._choose_word(lane, t, urgency)
            if choice is not None:
                word = lane.rings[choice].popleft()
                word.data = t + self.timing.read_latency
                lane.prefetch = word
                lane.reads += 1
                self._schedule(self.credit_returns, t + self.timing.pop_delay, (lane.index, choice))

        # Codewords done
        if lane.solving:
            still = []
            for solved in lane.solving:
                written = solved.block.writes_left[solved.codeword] == 0
                if solved.chien_end <= t and solved.remaining == 0 and solved.last_write < t and written:
                    self._codeword_done(solved, t)
                else:
                    still.append(solved)
            lane.solving = still

    def _start_word(self, lane, word):
        c = self.configs[word.line]
        payload = word.index * 4 < c.n - c.r
        if word.index == 0 and lane.context[word.line] != IDLE:
            lane.stall_context += 1
            return False
        if payload and len(lane.payload_writes) >= self.timing.pw_depth:
            lane.stall_payload += 1
            return False
        lane.context[word.line] = ACTIVE
        if payload:
            first = word.codeword * (c.n - c.r) + word.index * 4
            count = min(word.count, c.n - c.r - word.index * 4)
            lane.payload_writes.append(PayloadWrite(word.block, word.codeword, first, count))
            word.block.writes_left[word.codeword] += 1
        return True

    def _solve(self, lane, solved, t):
        block = solved.block
        c = self.configs[block.line]
        if not solved.queued:
            lane.context[block.line] = IDLE
        self._queue_finished(lane)
        chien_start = max(t + c.r + c.t + self.timing.bm_extra, lane.chien_free)
        lane.bm_free = chien_start
        lane.chien_free = chien_start + c.n
        solved.chien_end = chien_start + c.n + self.timing.forney_pipe
        errors = c.t if self.rules.errors is None else min(self.rules.errors, c.t)
        if block.failed and solved.codeword == 1:
            errors = 0
        # Errors on the first payload bytes are found last by the Chien search.
        for position in range(errors):
            if position < c.n - c.r:
                emit = chien_start + (c.n - 1 - position) + self.timing.forney_pipe
                lane.corrections.append((emit, solved, solved.codeword * (c.n - c.r) + position))
                solved.remaining += 1
        lane.solving.append(solved)

    def _queue_finished(self, lane):
        """Finished syndrome sets leave their line contexts while the queue has room."""
        queued = sum(1 for solved in lane.finished if solved.queued)
        for solved in lane.finished:
            if queued >= self.rules.queue:
                return
            if not solved.queued:
                solved.queued = True
                lane.context[solved.block.line] = IDLE
                queued += 1

    def _eligible(self, lane, index, t):
        ring = lane.rings[index]
        if not ring or ring[0].written >= t:
            return False
        if ring[0].index > 0 or lane.context[index] == IDLE:
            return True

        # The next codeword of the line being finished may follow without a gap only when the
        # solver will take the finished context at once.
        current = lane.current
        if current is None or current.line != index or not current.last or lane.context[index] != ACTIVE:
            return False
        if self.rules.queue > sum(1 for solved in lane.finished if solved.queued):
            return True
        return not lane.finished and lane.bm_free <= t + current.left

    def _choose_word(self, lane, t, urgency):
        candidates = [index for index in self.lines if self._eligible(lane, index, t)]
        if not candidates:
            return None
        if self.rules.syndrome.startswith("urgent"):
            choice = self.urgent_now
            if choice not in candidates:
                choice = next(i % 4 for i in range(lane.turn, lane.turn + 4) if i % 4 in candidates)
            lane.turn = (choice + 1) % 4
            return choice
        if self.rules.syndrome in ("line_order", "critical_order"):
            return self._first_in_order(lane, candidates)
        if self.rules.syndrome == "close_due":
            close, due = self.urgent_now or ((), ())
            choice = next((i for i in close if i in candidates), None)
            if choice is None:
                choice = next((i for i in due if i in candidates), None)
            if choice is None:
                choice = next(i % 4 for i in range(lane.turn, lane.turn + 4) if i % 4 in candidates)
            lane.turn = (choice + 1) % 4
            return choice
        if self.rules.syndrome == "round_robin":
            for offset in range(4):
                index = (lane.turn + offset) % 4
                if index in candidates:
                    lane.turn = (index + 1) % 4
                    return index
        if self.rules.syndrome == "fifo":
            return min(candidates, key=lambda i: (lane.rings[i][0].written, i))
        if self.rules.key == "urgent":
            return min(candidates, key=lambda i: self._order(i, lane.rings[i][0].block, urgency))
        return min(candidates, key=lambda i: (self._word_key(i, lane.rings[i][0].block, t, urgency),
                                              self._tie(i, lane.rings[i][0].block), i))

    def _first_in_order(self, lane, candidates):
        """A waiting line is close only because its next start is near, so it opens no codeword
        until its ring holds WAITING_WORDS words, and an older block goes ahead of it meanwhile."""
        critical, close, waiting, order = self.urgent_now or ((), set(), set(), sorted(candidates))
        choice = next((i for i in critical if i in candidates), None)
        if choice is not None:
            return choice
        if self.rules.syndrome == "critical_order":
            return next(i for i in order if i in candidates)
        for index in order:
            if index not in candidates or index not in close:
                continue
            ring = lane.rings[index]
            if index not in waiting or ring[0].index > 0 or len(ring) >= WAITING_WORDS:
                return index
        return next(i for i in order if i in candidates)

    def _word_key(self, index, block, t, urgency):
        """A block already read out competes by its own restart time, not by its line's next block."""
        if block is self.current[index] or self.rules.key == "margin":
            return urgency[index]
        return max(0, block.start + self.configs[index].dtu_period - t)

    def _codeword_done(self, solved, t):
        block = solved.block
        block.cw_done[solved.codeword] = t
        ok = not (block.failed and solved.codeword == 1)
        self.tracker.codeword_done(block.line, block.tag, solved.codeword, ok, t, fixed=ok, sid=block.sid)

    # Reorder pool ports
    def _reorder(self, t):
        for block, indices in self.page_frees.pop(t, []):
            self._free_pages(block, indices)
        used = [None, None]
        for bank in self.reserved.pop(t, []):
            used[bank] = "cr"
        if self.rules.bank == "cr":
            self._corrections(t, used)
            self._payload(t, used)
        else:
            self._payload(t, used)
            self._corrections(t, used)
        self._egress(t, used)
        for bank in (0, 1):
            if used[bank] is not None:
                self.bank_use[bank][used[bank]] += 1
                self.bank_cycles[bank].append(t)

    def _corrections(self, t, used):
        """One correction read per cycle, lane 0 first; a lane's correction waits behind its own
        held payload write."""
        for lane in self.lanes:
            if not lane.corrections or lane.corrections[0][0] > t or lane.correction_free > t:
                continue
            if lane.payload_held > t:
                continue
            _, solved, offset = lane.corrections[0]
            block = solved.block
            if block.refused:
                lane.corrections.popleft()
                solved.remaining -= 1
                solved.last_write = max(solved.last_write, t)
                continue

            # Read now, write the corrected byte back on the same bank writeback_delay cycles later.
            bank = (offset >> 3) & 1
            writeback = t + self.timing.writeback_delay
            if used[bank] is None and bank not in self.reserved.get(writeback, []):
                used[bank] = "cr"
                self.reserved.setdefault(writeback, []).append(bank)
                lane.corrections.popleft()
                lane.correction_free = t + self.timing.correction_cycles
                solved.remaining -= 1
                solved.last_write = max(solved.last_write, writeback)
                return

    def _payload(self, t, used):
        """Payload writes, lane 0 first. A write takes its page when it is the first into that page
        index of its DTU, one page per cycle, and needs all its banks in one cycle."""
        allocated = False
        for lane in self.lanes:
            if not lane.payload_writes:
                continue

            # The request register holds a write for payload_hold cycles at the least, so the
            # lane's corrections wait that long behind every payload write.
            lane.payload_held = t + self.timing.payload_hold
            write = lane.payload_writes[0]
            block = write.block
            if not block.registered:
                continue
            if block.refused:
                self._payload_done(lane, write)
                continue
            start, length, words = write.parts[0]
            index = start // PAGE_BYTES
            if index not in block.pages:
                if allocated:
                    continue
                allocated = True
                page = self._allocate(t)
                if page is None:
                    block.short = True
                    self.short_blocks += 1
                    self.tracker.short(block.line, block.tag, t)
                    self._payload_done(lane, write)
                    continue
                block.pages[index] = page
            banks = {word & 1 for word in words}
            if any(used[bank] is not None for bank in banks):
                continue
            for bank in banks:
                used[bank] = "pw"
            write.parts.pop(0)
            block.resident += length
            self.resident_bytes += length
            self.pool_peak_bytes = max(self.pool_peak_bytes, self.resident_bytes)
            if not write.parts:
                self._payload_done(lane, write)

    def _payload_done(self, lane, write):
        lane.payload_writes.popleft()
        write.block.writes_left[write.codeword] -= 1

    def _allocate(self, t):
        for page, free in enumerate(self.free_pages):
            if free:
                self.free_pages[page] = False
                self.pages_used += 1
                if self.pages_used > self.pool_peak_pages:
                    self.pool_peak_pages = self.pages_used
                    self.pool_peak_cycle = t
                return page
        return None

    def _free_pages(self, block, indices=None):
        for index in list(block.pages) if indices is None else indices:
            page = block.pages.pop(index)
            assert not self.free_pages[page]
            self.free_pages[page] = True
            self.pages_used -= 1
        if not block.pages:
            self.resident_bytes -= block.resident
            block.resident = 0

    def _egress(self, t, used):
        if self.egress is None:
            release = self.tracker.next_offer()
            if release is None:
                return
            c = self.configs[release.line]
            self.egress = dict(
                release=release, block=self.by_slot[(release.line, release.slot)], words=c.words, read=0,
                data=[], beats=(c.payload + 3) // 4, sent=0,
            )
        e = self.egress
        beat_word = e["sent"] // 2
        if e["sent"] < e["beats"] and beat_word < len(e["data"]) and e["data"][beat_word] <= t:
            e["sent"] += 1
            if e["sent"] == e["beats"]:
                self.tracker.sent(e["release"].line, e["release"].slot, t)
                self.egress = None
                return
        if e["read"] < e["words"] and e["read"] - beat_word < self.timing.egress_words:
            word = e["read"]
            if used[word & 1] is None:
                used[word & 1] = "egress"
                e["data"].append(t + self.timing.read_latency)
                e["read"] += 1

                # A page is free from the cycle after its last word is read.
                if word % PAGE_WORDS == PAGE_WORDS - 1 or word == e["words"] - 1:
                    self._schedule_free(t + 1, e["block"], [word // PAGE_WORDS])

    def _schedule_free(self, cycle, block, indices):
        self.page_frees.setdefault(cycle, []).append((block, indices))

    # Tracker
    def _tracker_cycle(self, t):
        for kind, block in self.tracker_events.pop(t, []):
            if kind == "end":
                record = self.tracker.dtu_end(block.line, block.tag, block.last_byte, t)
                block.registered = True
                block.record = record
                if record is not None:
                    block.slot = record.slot
                    self.by_tag[(block.line, block.tag)] = block
                if block.slot is not None:
                    self.by_slot[(block.line, block.slot)] = block
            elif kind == "overrun":
                self.tracker.overrun(block.line, block.tag, t)
        self.tracker.advance(t)

        # Dropped DTUs give their pages back a few cycles after the decision, so that a correction
        # already in its read-modify-write lands first.
        decisions = self.tracker.decisions
        while self.decisions_seen < len(decisions):
            decision = decisions[self.decisions_seen]
            self.decisions_seen += 1
            if decision.outcome in tracker.DROPPED:
                block = self.by_tag[(decision.line, decision.tag)]
                block.dropped = True
                self._schedule_free(decision.cycle + tracker.DROP_DELAY, block, None)

    @staticmethod
    def _schedule(table, cycle, item):
        table.setdefault(cycle, []).append(item)

    def _quiet(self, t, ignore_input=False):
        if t < self.stream.cycles and not ignore_input:
            return False
        if any(self.open_block[i] for i in self.lines):
            return False
        if any(self.write_queue[i] for i in self.lines) or self.done_events or self.deliveries:
            return False
        if self.credit_returns or self.reserved:
            return False
        if any(self.current[i] or self.pending[i] for i in self.lines):
            return False
        for lane in self.lanes:
            if lane.current or lane.prefetch or lane.finished or lane.solving or lane.corrections:
                return False
            if lane.payload_writes or any(lane.rings):
                return False
        if self.egress or self.tracker.release_queue or self.tracker_events or self.page_frees:
            return False
        return True

    def run(self):
        active = np.nonzero(self.stream.line >= 0)[0]
        t = 0
        while t < self.horizon:
            self._input(t)
            self._writes(t)
            self._block_done(t)
            urgency = Urgency(self, t)
            if self.rules.syndrome.startswith("urgent"):
                self.urgent_seen.append(self._urgent_line(urgency))
                self.urgent_now = self.urgent_seen.popleft()
            elif self.rules.syndrome == "close_due":
                self.urgent_seen.append(self._lane_order(urgency, t))
                self.urgent_now = self.urgent_seen.popleft()
            elif self.rules.syndrome in ("line_order", "critical_order"):
                self.urgent_seen.append(self._line_order(urgency, t))
                self.urgent_now = self.urgent_seen.popleft()
            self._readout(t, urgency)
            arriving = self.deliveries.pop(t, [])
            for lane in self.lanes:
                self._lane_cycle(lane, t, [word for k, word in arriving if k == lane.index], urgency)
            self._reorder(t)
            self._tracker_cycle(t)
            if t % 16 == 0 and self._quiet(t, ignore_input=True):
                following = bisect.bisect_right(active, t)
                due = self.tracker._next_event()
                if following == len(active) and due is None:
                    break
                target = int(active[following]) if following < len(active) else NEVER
                if due is not None:
                    target = min(target, due)
                if target > t + 1:
                    t = target - 1
            t += 1
        self.cycle = t
        return Result(self)


class Result:
    """Figures of one run."""

    def __init__(self, simulation):
        s = simulation
        self.simulation = s
        self.cycles = s.cycle

        # Port use is averaged over the cycles that carry traffic.
        cycles = max(s.stream.cycles, 1)
        self.lines = {}
        for index in s.lines:
            c = s.configs[index]
            blocks = [b for b in s.blocks[index] if b.last_byte is not None]
            done = [max(b.cw_done) - b.last_byte for b in blocks if None not in b.cw_done]
            units = [b.margin_units for b in blocks if b.margin_units is not None]
            lead = [b.margin_cycles for b in blocks if b.margin_cycles is not None]
            worst = max(done) if done else None
            self.lines[index] = dict(
                dtus=len(blocks),
                overrun=sum(1 for b in blocks if b.overrun),
                undecoded=sum(1 for b in blocks if None in b.cw_done),
                decode_max=worst,
                decode_min=min(done) if done else None,
                lead_units=min(units) if units else None,
                lead_cycles=min(lead) if lead else None,
                port_a=len(s.port_a[index]) / cycles,
                port_b=len(s.port_b[index]) / cycles,
                port_a_peak=window_peak(s.port_a[index]),
                port_b_peak=window_peak(s.port_b[index]),
                required=None if worst is None else max(0, worst + s.timing.ack_pipe - 2 * c.n - latency.ACK_OFFSET),
            )
        self.lanes = []
        for lane in s.lanes:
            self.lanes.append(dict(
                bytes=lane.bytes,
                by_line=list(lane.bytes_by_line),
                writes=lane.writes,
                reads=lane.reads,
                per_byte=(lane.writes + lane.reads) / max(lane.bytes, 1),
                idle=lane.idle,
                stall_context=lane.stall_context,
                stall_payload=lane.stall_payload,
            ))
        self.banks = []
        for bank in (0, 1):
            use = s.bank_use[bank]
            self.banks.append(dict(
                cr=use["cr"] / cycles, pw=use["pw"] / cycles, egress=use["egress"] / cycles,
                total=sum(use.values()) / cycles, peak=window_peak(s.bank_cycles[bank]),
            ))
        self.ring_peak = [list(row) for row in s.peak_ring]
        self.pool_peak_pages = s.pool_peak_pages
        self.pool_peak_cycle = s.pool_peak_cycle
        self.pool_peak_bytes = s.pool_peak_bytes
        self.short = s.short_blocks
        self.counters = {index: s.tracker.counters(index) for index in s.lines}
        self.delivered = {index: list(s.tracker.lines[index].delivered) for index in s.lines}
        self.outcomes = {}
        self.acknowledged = {index: [] for index in s.lines}
        for ack in s.tracker.acks:
            self.outcomes[ack.outcome] = self.outcomes.get(ack.outcome, 0) + 1
            self.acknowledged[ack.line].append((ack.sid, ack.outcome))

    def refused(self, kinds=("NOROOM", "CONTRACT")):
        return sum(counters.get(kind, 0) for counters in self.counters.values() for kind in kinds)

    @property
    def overruns(self):
        return sum(line["overrun"] for line in self.lines.values())


def window_peak(cycles, window=256):
    """Highest use of a port over any window of that many cycles."""
    if not cycles:
        return 0.0
    array = np.sort(np.asarray(cycles))
    ends = np.searchsorted(array, array + window)
    return float((ends - np.arange(len(array))).max()) / window


def with_delay(configs, delays):
    return [None if c is None else replace(c, dint_delay=delays[i]) for i, c in enumerate(configs)]
