"""Smallest safe DINT_DELAY of each line from the traffic contract."""

import math
from dataclasses import dataclass

ACK_OFFSET = 40
ACK_PIPE = 3
BM_EXTRA = 5
FORNEY_PIPE = 3
CORRECTION_CYCLES = 3
WRITEBACK = 3

# While both lanes write payload, a lane's correction goes only in a cycle where its own lane holds no
# payload write and no other request holds the bank. That leaves one correction every
# CORRECTION_SPACING cycles on each lane, and a correction of the other lane can take one of those
# chances (OTHER_LANE_SHARE cycles each).
CORRECTION_SPACING = 8
OTHER_LANE_SHARE = 4

# After its last correction read, a codeword waits for the write-back, then up to PAYLOAD_DRAIN cycles
# until its lane holds no payload write, and is reported in the next cycle.
PAYLOAD_DRAIN = 3

# A correction whose page is not in its lane's last translation for the line waits for the pool's
# three-stage page lookup, about PAGE_LOOKUP cycles. The last two codewords of a DTU span at most
# two pages each, so their corrections meet PAGE_LOOKUPS such waits.
PAGE_LOOKUP = 4
PAGE_LOOKUPS = 4

# A payload write that moves to another page waits for the lookup, and the lane's next word waits for
# it. A codeword's payload touches at most two pages, so a lane loses up to CODEWORD_STALL cycles per
# codeword on top of its N bytes.
CODEWORD_STALL = 2 * PAGE_LOOKUP

# A line counts as urgent when its next block could reach its first unread unit within this
# many cycles at the full pair rate.
URGENT = 256

# From the last byte on the pins to the first byte in a lane (capture, unit write, block done,
# read step, ring write, ring read), plus the codeword-done cycle. Measured with one line alone.
PIPELINE = 17


@dataclass
class Contract:
    n: int
    r: int
    d: int
    dtu_period: int

    @property
    def lane_share(self):
        """Cycles of one block on the busier lane: its codewords alternate lanes."""
        return self.lane_cycles(self.d)

    def lane_cycles(self, codewords):
        """Cycles that the busier lane spends on this many of the line's codewords."""
        return math.ceil(codewords / 2) * (self.n + CODEWORD_STALL)

    @property
    def t(self):
        return self.r // 2

    @property
    def fastest_block(self):
        """Cycles to receive one DTU at the full pair rate."""
        return math.ceil(self.d * self.n / 2)


def overtaking(lines, x, wait, steady=False):
    """Younger blocks of each other line that can be decoded ahead of line x's block.

    Blocks are decoded oldest first, so a younger block of line l goes ahead only while it is
    urgent, that is when the next DTU of line l has started or will within URGENT cycles. That
    happens at most once per DTU_PERIOD of line l, and in general the first time can be at once,
    because the younger block may have started before x's last byte. With steady traffic, where
    every DTU of a line spreads over its whole period, the first time is a full period away.
    """
    first = 0 if steady else 1
    return {index: (wait + URGENT) // line.dtu_period + first
            for index, line in enumerate(lines) if line is not None and index != x}


def decode_time(lines, x, steady=False, limit=1 << 22):
    """Cycles from line x's last byte to its last codeword done.

    Every enabled line may have one block ahead of x on the busier lane, plus the younger blocks
    that overtake; a line with odd D alternates its extra codeword between the lanes. After the
    last syndrome, the solver may still hold the last codeword of every line, and the corrections
    of x's last codeword go between both lanes' payload writes and those of a codeword on the other lane.
    """
    own = lines[x]
    enabled = [line for line in lines if line is not None]
    if not corrections_keep_up(enabled):
        return None
    solver = own.r + own.t + BM_EXTRA
    solver += sum(line.n + FORNEY_PIPE for line in enabled)
    solver += CORRECTION_SPACING * own.t + OTHER_LANE_SHARE * max(line.t for line in enabled)
    solver += WRITEBACK + PAYLOAD_DRAIN + 1
    solver += PAGE_LOOKUP * PAGE_LOOKUPS
    wait = PIPELINE
    while wait < limit:
        work = PIPELINE + own.lane_share
        for index, count in overtaking(lines, x, wait, steady).items():
            line = lines[index]
            work += line.lane_cycles((1 + count) * line.d)
        if work <= wait:
            return wait + solver
        wait = work
    return None


def corrections_keep_up(lines):
    """The corrections of every codeword take no longer than its syndrome pass, so a lane never falls
    behind on them. Below that N the corrections of t errors can queue up without limit, and the
    bound does not hold."""
    return all(CORRECTION_SPACING * line.t <= line.n for line in lines if line is not None)


def dint_delay(lines, x, steady=False):
    """Smallest DINT_DELAY that leaves every codeword of line x done before its acknowledgment."""
    wait = decode_time(lines, x, steady)
    if wait is None:
        return None
    return max(0, wait + ACK_PIPE - 2 * lines[x].n - ACK_OFFSET)


def feasible(lines, clock_hz=105.984e6, rate_sum_bps=1.6e9):
    """The contract itself: the rate sum and at most one pair per cycle on average."""
    total = sum(line.d * line.n / line.dtu_period for line in lines if line is not None)
    return total <= rate_sum_bps / 8 / clock_hz
