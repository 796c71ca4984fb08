"""Checks of the reference model: RS codec, deinterleave addressing, tracker rules, cycle model."""

import random
import re
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

from . import cycle_model, deinterleave, latency, report, rs, tracker, traffic


# Field and generator
def test_field_tables():
    assert rs.gf_alpha_pow(8) == 0x1D
    assert rs.gf_alpha_pow(255) == 1
    assert len(set(rs.EXP[:255])) == 255
    for a in range(1, 256):
        assert rs.gf_mul(a, rs.gf_inv(a)) == 1


def test_generator_roots():
    assert rs.generator(2) == [0x02, 0x03, 0x01]
    for r in range(2, 17):
        g = rs.generator(r)
        assert len(g) == r + 1 and g[-1] == 1
        for i in range(r):
            assert rs.poly_eval(g, rs.gf_alpha_pow(i)) == 0
        assert rs.poly_eval(g, rs.gf_alpha_pow(r)) != 0


# Codec on known words
def test_all_zero_codeword():
    for n, r in ((255, 16), (32, 2), (100, 7)):
        word = [0] * n
        assert rs.encode([0] * (n - r), n, r) == word
        decoded = rs.decode(word, n, r)
        assert decoded.ok and not decoded.fixed and decoded.corrected == word


def test_encoded_word_has_zero_syndromes():
    generator = random.Random(5)
    for r in range(2, 17):
        n = generator.randint(max(32, r + 2), 255)
        message = [generator.randrange(256) for _ in range(n - r)]
        codeword = rs.encode(message, n, r)
        assert codeword[: n - r] == message
        assert not any(rs.syndromes(codeword, r))
        assert rs.decode(codeword, n, r).ok


def test_single_error_value_and_place():
    n, r = 255, 16
    codeword = rs.encode(list(range(n - r)), n, r)
    received = list(codeword)
    received[0] ^= 0x5A
    decoded = rs.decode(received, n, r)
    assert decoded.ok and decoded.positions == [0] and decoded.values == [0x5A]
    assert decoded.corrected == codeword


@pytest.mark.parametrize("r", range(2, 17))
def test_random_errors_up_to_t(r):
    generator = random.Random(100 + r)
    t = r // 2
    for n in (32, 33, 128, 254, 255):
        if n - r < 2:
            continue
        for _ in range(12):
            codeword = rs.encode([generator.randrange(256) for _ in range(n - r)], n, r)
            received = list(codeword)
            places = generator.sample(range(n), generator.randint(0, t))
            for place in places:
                received[place] ^= generator.randrange(1, 256)
            decoded = rs.decode(received, n, r)
            assert decoded.ok, (n, r, places)
            assert decoded.corrected == codeword
            assert sorted(decoded.positions) == sorted(places)
            assert decoded.length == len(places)


def test_burst_on_first_bytes():
    n, r = 255, 16
    generator = random.Random(9)
    codeword = rs.encode([generator.randrange(256) for _ in range(n - r)], n, r)
    received = list(codeword)
    for place in range(8):
        received[place] ^= 0xFF
    assert rs.decode(received, n, r).corrected == codeword


def test_beyond_t_fails_or_lands_on_a_codeword():
    generator = random.Random(11)
    reasons = set()
    for r in (2, 4, 8, 16):
        n = 64
        t = r // 2
        for _ in range(150):
            codeword = rs.encode([generator.randrange(256) for _ in range(n - r)], n, r)
            received = list(codeword)
            places = generator.sample(range(n), t + 1 + generator.randint(0, 2))
            for place in places:
                received[place] ^= generator.randrange(1, 256)
            decoded = rs.decode(received, n, r)
            if decoded.ok:
                # A miscorrection still ends on a codeword within t of what was received.
                assert not any(rs.syndromes(decoded.corrected, r))
                assert sum(a != b for a, b in zip(decoded.corrected, received)) <= t
                assert decoded.corrected != codeword
            else:
                assert decoded.corrected == received
                reasons.add(decoded.reason)
    assert "root count differs from locator degree" in reasons


def test_locator_longer_than_t():
    # A word whose only non-zero syndrome is the last one needs a locator of degree R.
    for r in (2, 9, 16):
        n = 255
        partial = [1]
        for i in range(r - 1):
            partial = rs.poly_mul(partial, [rs.gf_alpha_pow(i), 1])
        scale = rs.gf_inv(rs.poly_eval(partial, rs.gf_alpha_pow(r - 1)))
        coefficients = [rs.gf_mul(scale, c) for c in partial] + [0] * (n - len(partial))
        word = coefficients[::-1]
        assert rs.syndromes(word, r) == [0] * (r - 1) + [1]
        decoded = rs.decode(word, n, r)
        assert not decoded.ok and decoded.length == r and decoded.reason == "locator degree above t"


def classic_locator(s):
    """Berlekamp-Massey with inverses, for comparison."""
    c, b = [1], [1]
    length, shift, previous = 0, 1, 1
    for step in range(len(s)):
        delta = s[step]
        for i in range(1, length + 1):
            if i < len(c):
                delta ^= rs.gf_mul(c[i], s[step - i])
        if delta == 0:
            shift += 1
            continue
        scale = rs.gf_div(delta, previous)
        update = c + [0] * max(0, len(b) + shift - len(c))
        for i, coefficient in enumerate(b):
            update[i + shift] ^= rs.gf_mul(scale, coefficient)
        if 2 * length <= step:
            b, length, previous, shift = c, step + 1 - length, delta, 1
        else:
            shift += 1
        c = update
    return c, length


def test_inverse_free_locator_matches_classic():
    generator = random.Random(21)
    for _ in range(200):
        r = generator.randint(2, 16)
        n = 255
        codeword = rs.encode([generator.randrange(256) for _ in range(n - r)], n, r)
        received = list(codeword)
        for place in generator.sample(range(n), generator.randint(1, r)):
            received[place] ^= generator.randrange(1, 256)
        s = rs.syndromes(received, r)
        free, free_length = rs.berlekamp_massey(s)
        classic, classic_length = classic_locator(s)
        assert free_length == classic_length
        free = rs.normalise(free)
        size = max(len(free), len(classic))
        assert free + [0] * (size - len(free)) == classic + [0] * (size - len(classic))


def test_reference_paper_form_is_off_by_x():
    rows, recovered = rs.forney_comparison(seed=3)
    assert recovered
    for _, x, error, ours, paper, scaled in rows:
        assert ours == error
        assert scaled == error
        assert paper != error or x == 1


# Deinterleave addressing
def test_every_geometry_in_place():
    assert deinterleave.check_all(blocks=4) == sum(
        1 for d in range(1, 17) for n in range(32, 256) if deinterleave.legal(d, n)
    )


@pytest.mark.parametrize("d,n", [(1, 255), (2, 32), (3, 255), (15, 255), (16, 255), (5, 37), (16, 254)])
def test_read_steps_match_packing(d, n):
    geometry = deinterleave.Geometry(d, n)
    identity = np.arange(d)[:, None] * 256 + np.arange(n)[None, :]
    units = deinterleave.units_in_arrival_order(deinterleave.interleave(identity), geometry)
    read_order = np.empty_like(units)
    if geometry.ring:
        read_order = units
    else:
        k = np.arange(geometry.units)
        row, column = k // geometry.columns, k % geometry.columns
        read_order = units[column * geometry.rows + row]
    rebuilt = [[] for _ in range(d)]
    for step in deinterleave.read_steps(geometry):
        if geometry.ring:
            rebuilt[0].extend(read_order[step.indices[0]][: step.words[0][2]].tolist())
            continue
        first = read_order[step.indices[0]]
        second = read_order[step.indices[1]] if len(step.indices) == 2 else np.full(4, -1)
        for codeword, index, count in step.words:
            low = codeword % 2
            assert index == step.indices[0] % geometry.columns // 2
            rebuilt[codeword].extend([first[low], first[low + 2], second[low], second[low + 2]][:count])
    assert np.array_equal(np.array(rebuilt), identity)
    assert np.array_equal(deinterleave.words_from_units(read_order, geometry), identity)


def test_stride_chain():
    geometry = deinterleave.Geometry(16, 255)
    assert geometry.units == 1024 and geometry.modulus == 1023
    assert deinterleave.stride(geometry, 0) == 1
    assert deinterleave.stride(geometry, 1) == 8
    assert deinterleave.stride(geometry, 2) == 64
    writes = deinterleave.write_addresses(geometry, 1)
    assert writes[8] == deinterleave.stride(geometry, 2)
    assert np.array_equal(deinterleave.read_addresses(geometry, 0), writes)


def test_unit_written_at_its_last_byte():
    for d, n in ((3, 255), (16, 255), (1, 33)):
        geometry = deinterleave.Geometry(d, n)
        last = deinterleave.unit_last_position(geometry)
        assert np.all(np.diff(last) > 0) or d % 2 == 1
        assert last[-1] == d * n - 1


# Tracker rules
def run_line(sids, failed=(), wait=3, giveup=0, d=2, delay=100, spacing=300):
    settings = tracker.LineSettings(n=64, r=8, d=d, dint_delay=delay, wait=wait, giveup=giveup)
    model = tracker.Tracker([settings, None, None, None])
    cycle = 0
    for count, sid in enumerate(sids):
        cycle += spacing
        tag = count % tracker.TAGS
        model.dtu_end(0, tag, cycle - 2, cycle)
        for codeword in range(d):
            model.codeword_done(0, tag, codeword, not (count in failed and codeword == 1), cycle + 50, sid=sid)
        model.advance(cycle + spacing - 1)
    model.advance(cycle + 100000)
    return model


def test_gap_filled_by_retransmission():
    model = run_line([0, 1, 2, 3, 1], failed={1})
    assert model.lines[0].delivered == [0, 1, 2, 3]
    assert [a.outcome for a in model.acks] == ["released", "BAD", "waiting", "waiting", "released"]


def test_acknowledgment_time():
    model = run_line([0])
    assert model.acks[0].cycle == 298 + 100 + 2 * 64 + 40


def test_duplicates_of_delivered_and_waiting():
    model = run_line([0, 2, 2, 0, 1], wait=3)
    assert [a.outcome for a in model.acks] == ["released", "waiting", "DUP", "DUP", "released"]
    assert model.lines[0].delivered == [0, 1, 2]
    assert all(a.good for a in model.acks)


def test_no_room_to_wait():
    model = run_line([0, 2, 3], wait=1)
    assert [a.outcome for a in model.acks] == ["released", "waiting", "NOROOM"]
    assert not model.acks[2].good
    model = run_line([0, 2], wait=0)
    assert [a.outcome for a in model.acks] == ["released", "NOROOM"]


def test_decided_early_and_acknowledged_on_time():
    model = run_line([0, 1])
    assert [d.cycle for d in model.decisions] == [300 + 50 + 2, 600 + 50 + 2]
    assert [a.cycle for a in model.acks] == [298 + 100 + 2 * 64 + 40, 598 + 100 + 2 * 64 + 40]
    assert [r.cycle for r in model.releases] == [352, 652]


def test_decisions_three_cycles_apart():
    # Three DTUs complete together and are decided 3 cycles apart. A fifth DTU that could be decided
    # early at 276 would meet the late fourth one's freeze-time decision at 277, so it waits for it.
    settings = tracker.LineSettings(n=64, r=8, d=1, dint_delay=0)
    model = tracker.Tracker([settings, None, None, None])
    for tag in range(3):
        model.dtu_end(0, tag, 100 + tag, 102 + tag)
    for tag in range(3):
        model.codeword_done(0, tag, 0, True, 150, sid=tag)
    model.dtu_end(0, 3, 110, 112)
    model.dtu_end(0, 4, 200, 202)
    model.codeword_done(0, 4, 0, True, 274, sid=3)
    model.advance(1000)
    assert [(d.tag, d.cycle) for d in model.decisions] == [(0, 152), (1, 155), (2, 158), (3, 277), (4, 280)]
    assert [d.outcome for d in model.decisions] == ["released"] * 3 + ["LATE", "released"]


def test_early_decisions_in_end_order():
    # A DTU whose codeword finishes on the other lane before its elder's is decided after it.
    settings = tracker.LineSettings(n=64, r=8, d=1, dint_delay=1000)
    model = tracker.Tracker([settings, None, None, None])
    model.dtu_end(0, 0, 100, 102)
    model.dtu_end(0, 1, 200, 202)
    model.codeword_done(0, 1, 0, True, 250, sid=1)
    model.codeword_done(0, 0, 0, True, 300, sid=0)
    model.advance(5000)
    assert [(d.tag, d.outcome) for d in model.decisions] == [(0, "released"), (1, "released")]
    assert model.decisions[1].cycle > model.decisions[0].cycle
    assert model.lines[0].delivered == [0, 1]


def test_ninth_dtu_is_discarded():
    settings = tracker.LineSettings(n=64, r=8, d=1, dint_delay=1000)
    model = tracker.Tracker([settings, None, None, None])
    records = [model.dtu_end(0, tag % tracker.TAGS, 100 + 10 * tag, 102 + 10 * tag) for tag in range(9)]
    assert all(r is not None for r in records[:8]) and records[8] is None
    assert model.counters(0)["CONTRACT"] == 1


def test_give_up():
    model = run_line([0, 2, 3], giveup=1000, spacing=300)
    assert model.lines[0].delivered == [0, 2, 3]
    assert model.counters(0)["LOST"] == 1


def test_failed_header_has_no_sid():
    settings = tracker.LineSettings(n=64, r=8, d=2, dint_delay=100)
    model = tracker.Tracker([settings, None, None, None])
    model.dtu_end(0, 0, 98, 100)
    model.codeword_done(0, 0, 0, False, 150)
    model.codeword_done(0, 0, 1, True, 150)
    model.advance(10000)
    assert model.acks[0].sid_valid is False and model.acks[0].sid == 0 and not model.acks[0].good


def test_late_dtu():
    settings = tracker.LineSettings(n=64, r=8, d=2, dint_delay=10)
    model = tracker.Tracker([settings, None, None, None])
    model.dtu_end(0, 0, 98, 100)
    model.codeword_done(0, 0, 0, True, 150, sid=0)
    model.codeword_done(0, 0, 1, True, 98 + 10 + 128 + 40 - 1, sid=0)
    model.advance(10000)
    assert model.acks[0].outcome == "LATE"


def test_report_cutoff_before_acknowledgment():
    # last byte 98, DINT_DELAY 10, 2N + 40 = 168, so the acknowledgment is at cycle 276
    outcomes = []
    for report in (276 - 3, 276 - 2):
        settings = tracker.LineSettings(n=64, r=8, d=2, dint_delay=10)
        model = tracker.Tracker([settings, None, None, None])
        model.dtu_end(0, 0, 98, 100)
        model.codeword_done(0, 0, 0, True, 150, sid=0)
        model.codeword_done(0, 0, 1, True, report, sid=0)
        model.advance(10000)
        outcomes.append(model.acks[0].outcome)
    assert outcomes == ["released", "LATE"]


def test_disable_releases_waiting():
    settings = tracker.LineSettings(n=64, r=8, d=1, dint_delay=100, wait=3)
    model = tracker.Tracker([settings, None, None, None])
    model.dtu_end(0, 0, 98, 100)
    model.codeword_done(0, 0, 0, True, 150, sid=3)
    model.advance(1000)
    assert model.acks[0].outcome == "waiting"
    model.disable(0, 1001)
    model.advance(5000)
    assert model.lines[0].delivered == [3]
    assert model.counters(0)["LOST"] == 3
    assert not model.busy(0)


def test_enable_loads_start_sid():
    settings = tracker.LineSettings(n=64, r=8, d=1, dint_delay=100, start_sid=1500)
    model = tracker.Tracker([settings, None, None, None])
    assert model.lines[0].expected == 1500


# Cycle model
def test_one_line_at_full_rate_keeps_ahead():
    period = traffic.dtu_period(16, 255, traffic.RATE_SUM_BPS)
    configs = [cycle_model.LineConfig(n=255, r=16, d=16, dtu_period=period), None, None, None]
    contracts = [configs[0].contract, None, None, None]
    configs = cycle_model.with_delay(configs, [latency.dint_delay(contracts, 0), 0, 0, 0])
    stream = traffic.build([traffic.Plan(0, 16, 255, period, 0, 4, burst=True)])
    result = cycle_model.Simulation(configs, stream).run()
    assert result.overruns == 0
    assert result.outcomes == {"released": 4}
    assert result.lines[0]["decode_max"] <= latency.decode_time(contracts, 0)


# Reorder pool
def pool_simulation(pages=cycle_model.PAGES, rules=cycle_model.BUILT):
    """A simulation whose pool ports are driven by hand, with one registered DTU."""
    configs = [cycle_model.LineConfig(n=64, r=8, d=2, dtu_period=1000), None, None, None]
    stream = traffic.build([traffic.Plan(0, 2, 64, 1000, 0, 1)])
    simulation = cycle_model.Simulation(configs, stream, rules=rules, pages=pages)
    block = cycle_model.Block(0, 0, simulation.geometry[0], simulation.steps[0], 0)
    block.registered = True
    block.slot = 0
    return simulation, block


def queue_write(lane, block, first, count=4):
    lane.payload_writes.append(cycle_model.PayloadWrite(block, 0, first, count))
    block.writes_left[0] += 1


def test_page_taken_lowest_first_one_per_cycle():
    simulation, block = pool_simulation()
    simulation.free_pages[0] = False
    queue_write(simulation.lanes[0], block, 0)
    queue_write(simulation.lanes[1], block, 256)
    simulation._reorder(10)
    assert block.pages == {0: 1}
    assert len(simulation.lanes[1].payload_writes) == 1
    simulation._reorder(11)
    assert block.pages == {0: 1, 1: 2}
    assert not simulation.lanes[1].payload_writes
    assert simulation.pool_peak_pages == 2


def test_write_across_pages_goes_in_two_parts():
    simulation, block = pool_simulation()
    write = cycle_model.PayloadWrite(block, 0, 254, 4)
    assert [(start, length) for start, length, _ in write.parts] == [(254, 2), (256, 2)]
    queue_write(simulation.lanes[0], block, 254)
    simulation._reorder(10)
    assert block.pages == {0: 0} and block.resident == 2
    simulation._reorder(11)
    assert block.pages == {0: 0, 1: 1} and block.resident == 4
    assert not simulation.lanes[0].payload_writes and block.writes_left[0] == 0


def run_recording(configs, stream, pages=cycle_model.PAGES):
    """Run a simulation and note pages in use per cycle and when pages were given back."""
    simulation = cycle_model.Simulation(configs, stream, pages=pages)
    used, frees = [], []
    reorder, free = simulation._reorder, simulation._free_pages

    def recording_reorder(t):
        simulation.now_cycle = t
        reorder(t)
        used.append((t, simulation.pages_used))

    def recording_free(block, indices=None):
        frees.append((simulation.now_cycle, len(block.pages) if indices is None else len(indices)))
        free(block, indices)

    simulation._reorder = recording_reorder
    simulation._free_pages = recording_free
    return simulation, simulation.run(), used, frees


def test_pages_given_back_as_the_egress_reads():
    # 956 payload bytes in four pages; the egress reads one 8-byte word about every other cycle.
    configs = [cycle_model.LineConfig(n=255, r=16, d=4, dtu_period=600, dint_delay=800), None, None, None]
    stream = traffic.build([traffic.Plan(0, 4, 255, 600, 0, 1, burst=True)])
    simulation, result, used, frees = run_recording(configs, stream)
    assert result.outcomes == {"released": 1} and result.pool_peak_pages == 4
    assert [count for _, count in frees] == [1, 1, 1, 1]
    cycles = [cycle for cycle, _ in frees]
    assert all(later - earlier >= 32 for earlier, later in zip(cycles, cycles[1:]))
    assert used[-1][1] == 0


def test_short_dtu_is_refused_and_gives_its_pages_back():
    configs = [cycle_model.LineConfig(n=255, r=16, d=4, dtu_period=600, dint_delay=800), None, None, None]
    stream = traffic.build([traffic.Plan(0, 4, 255, 600, 0, 1, burst=True)])
    simulation, result, used, frees = run_recording(configs, stream, pages=2)
    assert result.short == 1 and result.pool_peak_pages == 2
    assert result.outcomes == {"NOROOM": 1} and result.counters[0]["NOROOM"] == 1
    decision = simulation.tracker.decisions[0]
    assert frees == [(decision.cycle + tracker.DROP_DELAY, 2)]
    assert all(simulation.free_pages)


def test_short_dtu_in_tracker():
    settings = tracker.LineSettings(n=64, r=8, d=1, dint_delay=100)
    model = tracker.Tracker([settings, None, None, None])
    model.dtu_end(0, 0, 98, 100)
    model.short(0, 0, 120)
    model.codeword_done(0, 0, 0, True, 150, sid=0)
    model.advance(10000)
    assert model.acks[0].outcome == "NOROOM" and not model.acks[0].good
    assert model.lines[0].delivered == [] and not model.busy(0)


# Waiting room against the pool's capacity
def capacity(d, r):
    steady = report.run(report.steady_case(d, r, "together"))
    pages = report.pages_per_dtu(d, r)
    return (cycle_model.PAGES - steady.pool_peak_pages) // pages


def test_waiting_room_at_the_edge():
    # D = 12: the steady need leaves room for two waiting DTUs, which wait and leave in SID order.
    assert capacity(12, 16) == 2
    result = report.run(report.retransmission(12, 16, wait=2))
    assert result.delivered[0] == [0, 1, 2, 3, 4, 5, 6]
    assert [outcome for _, outcome in result.acknowledged[0]][2:6] == ["BAD", "waiting", "waiting", "released"]
    assert result.short == 0 and result.refused() == 0 and result.pool_peak_pages <= cycle_model.PAGES


def test_waiting_room_one_past_the_edge():
    # D = 13 leaves room for one. With WAIT = 1 the second DTU behind the gap is refused and sent again;
    # with WAIT = 2 the pool runs short instead.
    assert capacity(13, 16) == 1
    result = report.run(report.retransmission(13, 16, wait=1))
    assert result.acknowledged[0][4] == (4, "NOROOM")
    assert result.delivered[0] == [0, 1, 2, 3, 4, 5, 6]
    assert result.short == 0 and result.refused() == 1
    above = report.run(report.retransmission(13, 16, wait=2))
    assert above.short > 0


# Smallest safe DINT_DELAY
def test_reset_value():
    standard = [latency.Contract(255, 16, 16, 8644) for _ in range(4)]
    assert latency.decode_time(standard, 0) == 34861
    assert latency.dint_delay(standard, 0) == 34314
    assert latency.dint_delay(standard, 0, steady=True) == 15378


def test_reset_value_matches_rtl():
    standard = [latency.Contract(255, 16, 16, 8644) for _ in range(4)]
    source = (Path(__file__).resolve().parents[1] / "rtl" / "gfast_fec.sv").read_text()
    found = re.search(r"\.DINT_DELAY_RESET\s*\(16'd(\d+)\)", source)
    assert found is not None
    assert int(found.group(1)) == latency.dint_delay(standard, 0)


# Least DINT_DELAY without a late DTU in the RTL, one line at N = 255: R 16, D 16 with t errors in the
# last two codewords and the next DTU at the pair rate, then steady traffic with errors in every codeword
@pytest.mark.parametrize("r,d,period,steady,need", [
    (16, 16, 2163, False, 1892),
    (2, 12, 1672, True, 1301),
    (8, 12, 1672, True, 1334),
    (2, 16, 2163, True, 1819),
])
def test_bound_covers_rtl(r, d, period, steady, need):
    assert latency.dint_delay([latency.Contract(255, r, d, period), None, None, None], 0, steady) >= need


@pytest.mark.parametrize("period,need", [(2163, 1849), (2040, 1853)])
def test_one_line_d16_within_the_bound(period, need):
    # At 1.6 Gb/s and back to back (above the rate sum) the model's last report needs less than the
    # bound's 1,980, which also covers the RTL's page lookups and lane stalls, and one cycle less than
    # that need makes DTUs late.
    contracts = [latency.Contract(255, 16, 16, period), None, None, None]
    assert latency.dint_delay(contracts, 0) == 1980
    assert latency.feasible(contracts) == (period == 2163)
    late = {}
    for delay in (need - 1, need):
        configs = [cycle_model.LineConfig(n=255, r=16, d=16, dtu_period=period, dint_delay=delay), None, None, None]
        stream = traffic.build([traffic.Plan(0, 16, 255, period, 0, 4, burst=True)])
        result = cycle_model.Simulation(configs, stream).run()
        assert result.overruns == 0
        assert result.lines[0]["required"] == need
        late[delay] = result.outcomes.get("LATE", 0)
    assert late[need - 1] > 0 and late[need] == 0


def test_no_bound_where_corrections_fall_behind():
    assert latency.decode_time([latency.Contract(64, 16, 16, 543), None, None, None], 0) is not None
    assert latency.decode_time([latency.Contract(63, 16, 16, 543), None, None, None], 0) is None


def test_lane_margin_and_first_finish_bound():
    assert round(report.lane_margin() * 100, 1) == 6.0
    assert [report.first_finish_bound(d, 16)[1] for d in (13, 14, 15, 16)] == [43, 47, 51, 54]
    assert report.first_finish_bound(16, 2)[1] == 55


def test_lanes_oldest_first_hold_fewer_pages():
    case = report.steady_case(16, 16, "together")
    close_due = report.run(case, cycle_model.CLOSE_DUE, report.LARGE_POOL)
    oldest = report.run(case, report.OLDEST_FIRST, report.LARGE_POOL)
    assert oldest.pool_peak_pages < close_due.pool_peak_pages
    assert oldest.pool_peak_pages > cycle_model.PAGES - report.pages_per_dtu(16, 16)
    assert oldest.overruns == 0 and "LATE" not in oldest.outcomes


def test_open_lines_do_not_hold_the_lanes():
    # With lines 2 and 3 named while their rings are empty, the lanes fetch lines 0 and 1 round robin
    # and line 0's block falls behind its burst. Without lines 2 and 3 the earlier rule holds too.
    case = report.open_lines_case()
    earlier = replace(cycle_model.BUILT, syndrome="urgent_any")
    built = report.run(case)
    assert built.overruns == 0 and built.outcomes == {"released": 32}
    assert built.lines[0]["lead_cycles"] > 0
    failed = report.run(case, earlier)
    assert failed.lines[0]["overrun"] == 1 and failed.counters[0]["NOROOM"] == 1
    case.configs[2] = case.configs[3] = None
    case.plans = case.plans[:2]
    assert report.run(case, earlier).overruns == 0


# Line order of the lanes
@pytest.mark.parametrize("r", [2, 16])
def test_d15_ending_together_fits_the_pool(r):
    # Close, then due lines left all four D = 15 DTUs unfinished together and needed 68 pages.
    case = report.steady_case(15, r, "together")
    built = report.run(case)
    assert built.pool_peak_pages <= cycle_model.PAGES
    assert built.refused() == 0 and built.short == 0
    assert built.overruns == 0 and "LATE" not in built.outcomes
    close_due = report.run(case, cycle_model.CLOSE_DUE, report.LARGE_POOL)
    assert close_due.pool_peak_pages > cycle_model.PAGES


def unpaired_lanes(rules):
    case = report.aligned(3, 64, traffic.dtu_period(3, 64, report.LINE_RATE), count=4)
    simulation = cycle_model.Simulation(case.configs, traffic.build(case.plans), rules=rules)
    simulation.run()
    return [[simulation.blocks[index][k].lane_base for index in range(4)] for k in range(4)]


def test_unpaired_codewords_alternate_across_lines():
    # With a toggle per line the four lines put their unpaired codeword on one lane in each round.
    for lanes in unpaired_lanes(cycle_model.BUILT):
        assert sorted(lanes) == [0, 0, 1, 1]
    for lanes in unpaired_lanes(cycle_model.CLOSE_DUE):
        assert len(set(lanes)) == 1


def waiting_choice(words, rules=cycle_model.CLOSE_FIRST):
    """The line lane 0 fetches when line 0 is close and waiting with this many words, codeword start
    at the head, and line 1 is ahead of it in the line order."""
    simulation, block = pool_simulation(rules=rules)
    lane = simulation.lanes[0]
    for index in (0, 1):
        for k in range(words if index == 0 else 1):
            word = cycle_model.Word(block, 0, k % 64, 4, False)
            word.written = 0
            lane.rings[index].append(word)
    simulation.lines = [0, 1]
    simulation.urgent_now = ([], {0}, {0}, [1, 0])
    return simulation._choose_word(lane, 10, None)


def test_waiting_line_opens_codeword_only_when_ring_nearly_full():
    # the rule of close lines first, kept for comparison
    assert waiting_choice(cycle_model.WAITING_WORDS - 1) == 1
    assert waiting_choice(cycle_model.WAITING_WORDS) == 0


def test_built_lanes_take_line_order_over_close():
    # as built, a close line that is not critical waits behind the first line in the line order
    for words in (1, cycle_model.WAITING_WORDS, 64):
        assert waiting_choice(words, cycle_model.BUILT) == 1
