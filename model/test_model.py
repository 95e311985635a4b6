#!/usr/bin/env python3
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import duc_model as model
import scenarios
from scenarios import Builder, channel_address, fcw_for, random_taps

failures = []


def check(name, condition, detail=''):
    if not condition:
        failures.append(name)
        print(f'FAIL {name} {detail}')


def reference_rnd(x, k):
    magnitude = math.floor(Fraction(abs(x), 1 << k) + Fraction(1, 2))
    return magnitude if x >= 0 else -magnitude


def test_arithmetic():
    for k in range(1, 7):
        for x in range(-400, 401):
            if model.rnd(x, k) != reference_rnd(x, k):
                check('rnd', False, f'x={x} k={k}')
                return
    check('rnd tie', model.rnd(-3, 1) == -2 and model.rnd(3, 1) == 2 and model.rnd(-1, 1) == -1)
    check('sat', model.sat(40000, 16) == 32767 and model.sat(-40000, 16) == -32768 and model.sat(5, 16) == 5)
    check('quant', model.quant(3 << 20, 4, 16) == 32767 and model.quant(-(3 << 20), 4, 16) == -32768)


def test_tables():
    for i in range(256):
        exact = 32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)
        check('nco tie', abs(exact - math.floor(exact) - 0.5) > 1e-6, f'entry {i}')
    quarter = 1 << 30
    for theta in range(1024):
        phase = theta << 22
        cos, sin = model.nco(phase)
        turned = model.nco((phase + quarter) & 0xFFFFFFFF)
        if turned != (-sin, cos):
            check('nco quadrants', False, f'theta {theta}')
            break
    check('shaper sum', sum(model.SHAPER) == 4 << 14)
    check('shaper symmetry', all(model.SHAPER[i] == model.SHAPER[31 - i] for i in range(32)))
    check('half-band gain', abs(2 * sum(model.HALFBAND) - (1 << 15)) < 16)
    check('cic gain', all(r * r / (1 << k) == 1.5625 for r, k in zip(model.CIC_RATIO, model.CIC_SHIFT)))
    real, imag = model.COMPOSITE_REAL, model.COMPOSITE_IMAG
    check('composite phase 1', [real[3 * j + 1] for j in range(7)] == [0, 0, 0, 16384, 0, 0, 0]
          and all(imag[3 * j + 1] == 0 for j in range(7)))
    check('composite symmetry', all(real[i] == real[20 - i] and imag[i] == -imag[20 - i] for i in range(21)))


def test_unit_tap():
    run = model.Run(0, 0, 0)
    rng = random.Random(5)
    run.symbols = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(30)]
    unit = ((16384, 0),) + ((0, 0),) * 23
    run.taps = [unit] * 30
    y = model.preequalizer(run, 30)
    check('unit tap', all(y[n] == (4 * run.symbols[n][0], 4 * run.symbols[n][1]) for n in range(30)))


def test_cic_range():
    # worst case for the comb output, then held at full scale
    for rate in range(3):
        u = [(32767 if m % 2 else -32768, 0) for m in range(40)] + [(32767, 0)] * 40
        count = len(u) * model.CIC_RATIO[rate]
        _, exact = model.cic(u, rate, count, model.ExactArithmetic)
        largest = max(abs(v[0]) for v in exact) * (1 << model.CIC_SHIFT[rate])
        check(f'cic range rate {rate}', largest < 1 << 28, f'{largest}')
        _, wrapped = model.cic(u, rate, count)
        rounded = [model.quant(int(v[0] * (1 << model.CIC_SHIFT[rate])), model.CIC_SHIFT[rate], 16) for v in exact]
        check(f'cic wrap rate {rate}', [v[0] for v in wrapped] == rounded)


def impulse_segment(ch, rate, seed, reset_cycles=9):
    case = Builder(reset_cycles=reset_cycles, seed=seed)
    t = 3
    if not model.is_ofdma(ch):
        t = case.load_taps(ch, random_taps(case.rng, range(24), main=(15000, 1000), spread=1200), t)
    case.frame_setting(ch, fcw_for(30.0 + seed), 0x5000, after=t)
    _, start = case.ctrl(ch, 1, rate, case.last_config + 6)
    length = start + 6 * model.period(ch, rate) + 200
    case.finish(length)
    return case, case.segment(0), start


def first_difference(segment, cycle):
    base = model.simulate_segment(segment, scenarios.SCQAM_CHANNELS, arith=model.ExactArithmetic).dac_data
    changed = model.Segment(0, segment.reset_cycles, 0, segment.length)
    changed.words = dict(segment.words)
    tag, data = changed.words[cycle]
    changed.words[cycle] = (tag, data ^ 0x00010001)
    other = model.simulate_segment(changed, scenarios.SCQAM_CHANNELS, arith=model.ExactArithmetic).dac_data
    return next((t for t in range(len(base)) if base[t] != other[t]), None)


def test_latency():
    last = scenarios.SCQAM_CHANNELS - 1
    cases = [(0, 0), (1, 1), (last, 2), (last, 0), (8, 0), (9, 0)]
    for seed, (ch, rate) in enumerate(cases):
        _, segment, start = impulse_segment(ch, rate, seed + 1)
        expected = model.OFDMA_LATENCY if model.is_ofdma(ch) else model.SCQAM_LATENCY
        for n in (0, 1, 5):
            due = start + n * model.period(ch, rate) - 2
            found = first_difference(segment, due)
            check(f'latency channel {ch} rate {rate} word {n}', found is not None and found - due == expected,
                  f'{None if found is None else found - due}')


def tone_power(samples, mhz):
    step = 2 * math.pi * mhz / 1228.8
    re = sum(v * math.cos(step * n) for n, v in enumerate(samples))
    im = sum(v * math.sin(step * n) for n, v in enumerate(samples))
    return (re * re + im * im) / len(samples) ** 2


def test_frequency_plan():
    # a constant OFDMA sample mixed to 50 MHz, its images at 359.6 and 459.6 MHz are rejected
    case = Builder(reset_cycles=9, seed=7)
    case.frame_setting(8, fcw_for(50.0), 0x4000, after=3)
    _, start = case.ctrl(8, 1, 0, case.last_config + 6)
    case.plans[8][-1]['data'] = lambda n: 4000
    case.finish(start + 2400)
    dac = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS).dac_data[start + 400:start + 2380]
    wanted = tone_power(dac, 50.0)
    images = max(tone_power(dac, 409.6 - 50.0), tone_power(dac, 409.6 + 50.0))
    check('images of a 50 MHz tone', wanted > 1e5 * images, f'{wanted} {images}')


def ofdma_case(seed, offsets=None):
    case = Builder(reset_cycles=9, seed=seed)
    case.frame_setting(8, fcw_for(40.0), 0x4000, after=3)
    _, start = case.ctrl(8, 1, 0, case.last_config + 6, offsets)
    return case, case.plans[8][-1], start


def run_case(case, length):
    case.finish(length)
    result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
    return result, result.control.channels[8]


def test_period_numbers():
    # words sent a period ahead, the first one missing: the first slot waits, every word at its own slot
    case, plan, start = ofdma_case(21)
    plan['skip'].add(start)
    plan['cycle'] = lambda n, slot: slot - 8
    case.read(channel_address(8, model.REG_STATUS), after=start + 60)
    result, channel = run_case(case, start + 200)
    run = channel.runs[0]
    sent = {slot: model.symbol_value(8, case.words[cycle][1]) for (ch, slot), cycle in case.placed.items()}
    check('early words wait', run.symbols[0] == (0, 0) and not run.underflows and result.responses == [0])
    check('early words at their slots', all(run.symbols[n] == sent[slot] for n, slot in enumerate(run.slots) if n))

    # once a word has been read, an empty slot mutes with the underflow status
    case, plan, start = ofdma_case(22)
    plan['skip'].update({start, start + 30})
    case.read(channel_address(8, model.REG_STATUS), after=start + 60)
    result, channel = run_case(case, start + 200)
    run = channel.runs[0]
    check('empty first slot waits, later empty slot mutes', run.underflows == [start + 30] and result.responses == [1])
    check('muted slots read zero', all(value == (0, 0) for value in run.symbols[5:]))

    # a late head mutes even before the first read
    case, plan, start = ofdma_case(23)
    plan['number'] = lambda n, slot: (model.slot_number(8, 0, slot) - 1) % 16
    result, channel = run_case(case, start + 100)
    check('late head mutes', channel.runs[0].underflows == [start] and channel.status == model.STATUS_UNDERFLOW)

    # a ninth word for a full OFDMA FIFO is counted and mutes from two cycles after it
    case, plan, start = ofdma_case(24, offsets={5})
    cycles = [c for c in range(start - 13, start + 4) if c not in case.words][:9]
    fill = dict(zip(range(1, 10), cycles))
    plan['skip'].add(start)
    plan['cycle'] = lambda n, slot: fill.get(n, slot - 2)
    plan['end'] = start + 6 * 12
    case.read(channel_address(8, model.REG_STATUS), after=start + 90)
    case.read(scenarios.ADDR_DROP_COUNT, after=case.parser_hi)
    result, channel = run_case(case, start + 200)
    check('overflow', channel.overflows == [fill[9]] and channel.mute_from == fill[9] + 2
          and result.responses == [model.STATUS_OVERFLOW, 3], f'{channel.overflows} {result.responses}')

    # a restart after reads waits again: an empty first slot, an early head at the next, a read at the third
    case, plan, start = ofdma_case(26)
    _, restart = case.ctrl(8, 1, 0, start + 60)
    plan = case.plans[8][-1]
    plan['skip'].update({restart, restart + 6})
    plan['cycle'] = lambda n, slot: slot - 8
    case.read(channel_address(8, model.REG_STATUS), after=restart + 30)
    result, channel = run_case(case, restart + 100)
    run = channel.runs[1]
    check('restart waits for its first read', run.first_read == restart + 12 and not run.underflows
          and result.responses == [0], f'{run.first_read} {run.underflows} {result.responses}')

    # a late head at a slot after the start, before any read, mutes
    case, plan, start = ofdma_case(27)
    plan['skip'].update({start, start + 6})
    case.place(start + 8, 8, model.with_number(0x01000100, model.slot_number(8, 0, start + 6)))
    result, channel = run_case(case, start + 100)
    run = channel.runs[0]
    check('late head before the first read', run.underflows == [start + 12] and run.first_read is None
          and channel.status == model.STATUS_UNDERFLOW, f'{run.underflows} {run.first_read} {channel.status}')

    # an overflow between the enable and the start mutes the start slot, whose word is in the FIFO
    case, plan, start = ofdma_case(28, offsets={5})
    cycles = [c for c in range(start - 13, start - 1) if c not in case.words][:9]
    fill = dict(zip(range(9), cycles))
    plan['cycle'] = lambda n, slot: fill.get(n, slot - 2)
    plan['end'] = start + 6 * 12
    result, channel = run_case(case, start + 100)
    run = channel.runs[0]
    check('overflow before the start', channel.overflows == [fill[8]] and fill[8] + 2 <= start
          and run.first_read is None and run.symbols[0] == (0, 0), f'{channel.overflows} {run.first_read}')


def test_restart():
    # a running channel fed on every due cycle keeps its timing through a restart at each phase of its slots
    for offset in (0, 1, 3, 4, 5):
        case, plan, start = ofdma_case(30 + offset)
        ta, restart = case.ctrl(8, 1, 0, start + 60, offsets={offset})
        case.read(channel_address(8, model.REG_STATUS), after=restart + 30)
        result, channel = run_case(case, restart + 100)
        old, new = channel.runs
        sent = {slot: model.symbol_value(8, case.words[cycle][1]) for (ch, slot), cycle in case.placed.items()}
        at_execution = all(value == sent[slot] for slot, value in zip(old.slots, old.symbols) if slot == ta + 3)
        check(f'restart at offset {offset}', not old.underflows and not new.underflows and new.first_read == restart
              and result.responses == [0] and at_execution,
              f'{old.underflows} {new.underflows} {new.first_read} {result.responses}')

    # eight periods ahead a word meets a full FIFO in the cycle of a read and overflows
    case, plan, start = ofdma_case(36)
    plan['cycle'] = lambda n, slot: slot - 49 if n >= 9 else slot - 2
    plan['skip'].update(range(start, start + 6 * 9, 6))
    result, channel = run_case(case, start + 200)
    check('push and read on a full FIFO', channel.overflows == [start + 6 * 9 - 1]
          and channel.runs[0].first_read == start + 6 * 9, f'{channel.overflows} {channel.runs[0].first_read}')


def test_packets():
    # packet data after a reset, and after a read header
    case = Builder(reset_cycles=9)
    case.place(0, model.PACKET_DATA_TAG, scenarios.header_word(1, 1, channel_address(8, 0)))
    case.place(1, model.PACKET_DATA_TAG, 1)
    case.read(channel_address(8, 0), after=9)
    case.stray([0x11], case.last_config + 1)
    case.read(scenarios.ADDR_FLAGS, 2, after=case.last_config + 9)
    case.finish(80)
    result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
    check('stray packet data', result.responses == [0, 1, 3], f'{result.responses}')

    # a write cut by a header: the words received execute and a lone tap 2j is refused
    case = Builder(reset_cycles=9)
    values = [0x00010001, 0x00020002, 0x00030003]
    case.send(scenarios.OP_WRITE, scenarios.ADDR_TAP + 4, values, length=6, after=3)
    case.write(scenarios.ADDR_PD_COEF, [5], after=case.last_config)
    case.read(scenarios.ADDR_TAP + 4, 4, after=case.tap_port_hi)
    case.read(scenarios.ADDR_FLAGS, 2, after=case.parser_hi)
    case.finish(case.parser_hi + 40)
    result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
    check('cut write', result.responses == values[:2] + [0, 0, 3, 0], f'{result.responses}')

    # a header that cuts a write and is itself dropped: the lone tap waits for the next header that is kept
    case = Builder(reset_cycles=9)
    case.send(scenarios.OP_WRITE, scenarios.ADDR_TAP, [0x00050005], length=2, after=3)
    case.send(3, 0, [7, 7], after=case.last_config, dropped=True)
    case.read(scenarios.ADDR_TAP, 1, after=case.last_config + 9)
    case.read(scenarios.ADDR_FLAGS, 2, after=case.tap_port_hi)
    case.finish(case.parser_hi + 40)
    result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
    check('dropped cutting header', result.responses == [0, 3, 3], f'{result.responses}')

    # a read waiting for room in the response FIFO is held in the parser, so 32 words fit behind it
    case = Builder(reset_cycles=9)
    case.ready.append((20, 0))
    case.read(scenarios.ADDR_PD_COEF, 16, after=24)
    for _ in range(34):
        case.send(scenarios.OP_READ, scenarios.ADDR_ID, length=1, after=case.last_config, dropped=True)
    case.ready.append((case.last_config + 20, 1))
    case.finish(case.last_config + 300)
    result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
    check('reads behind a waiting read', len(result.responses) == 16 + 33 and len(result.control.drops) == 1,
          f'{len(result.responses)} {result.control.drops}')


def test_reset_words():
    # in_ready is high up to edge 2 of the assertion, and the words not taken by then wait for count 0
    words = [(1, 14, 0x10020181), (1, 15, 1), (1, 15, 2)]
    check('reset words taken', model.reset_handshakes(words) == ([1, 2], words[2:]))
    check('reset words held', model.reset_handshakes([(w[0] + 2,) + w[1:] for w in words])[0] == [])
    case = Builder(reset_cycles=8)
    case.reset_words = [(3, 14, 0x10010181), (3, 15, 5)]
    case.read(channel_address(8, 1), 1, after=6)
    case.finish(60)
    result = model.simulate_segment(case.segment(1), scenarios.SCQAM_CHANNELS)
    check('write held over a reset', result.responses == [5], f'{result.responses}')
    case.place(1, 8, 0)
    expect_error('word at a held word', case.segment(1), 'held over the reset')


def test_reset_answers():
    # four ID words left at the end are taken one an edge from the edge at which rsp_ready rises, up to edge 3
    case = Builder(reset_cycles=8)
    case.ready = [(0, 0)]
    case.read(scenarios.ADDR_ID, 4, after=3)
    case.finish(case.parser_hi + 10)
    words = [model.ID_VALUE, model.build_value(scenarios.SCQAM_CHANNELS), 0, 0]
    for ready_edge, taken in ((0, 4), (1, 3), (2, 2), (3, 1), (4, 0), (-1, 0)):
        result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS, reset_ready=ready_edge)
        check(f'answers taken with rsp_ready from edge {ready_edge}',
              result.responses == words[:taken] and result.control.reset_answers == list(range(ready_edge, 4))[:taken],
              f'{result.responses} {result.control.reset_answers}')
    expect_error('answers left without a reset line', case.segment(0), 'not delivered')

    # a segment that takes some of its answers leaves an uncertain number for the reset
    case.ready = [(0, 0), (case.parser_hi - 2, 1), (case.parser_hi, 0)]
    try:
        model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS, reset_ready=0)
        check('rejects answers left after some were taken', False)
    except model.ScenarioError as error:
        check('rejects answers left after some were taken', 'left for the reset' in str(error), str(error))

    # the lines of a reset read back, and a reset line in a file's first segment is refused
    lines = scenarios.stim_lines([case, case])
    check('no reset lines by default', not any(line.split()[0] in ('release', 'reset_ready') for line in lines))
    case.release, case.reset_ready = 'late', -1
    lines = scenarios.stim_lines([case, case])
    path = os.path.join(os.environ.get('TMPDIR', '/tmp'), f'reset_lines_{os.getpid()}.stim')
    scenarios.write_lines(path, lines[:3] + lines[5:])
    segments, _ = model.read_stim(path)
    check('reset lines read back', segments[1].release == 'late' and segments[1].reset_ready == -1
          and segments[0].reset_ready is None)
    scenarios.write_lines(path, lines)
    try:
        model.read_stim(path)
        check('rejects rsp_ready in the first reset', False)
    except SystemExit as error:
        check('rejects rsp_ready in the first reset', 'follows no segment' in str(error), str(error))
    os.remove(path)


def expect_error(name, segment, reason=''):
    try:
        model.simulate_segment(segment, scenarios.SCQAM_CHANNELS)
    except model.ScenarioError as error:
        check(f'rejects {name} for its reason', reason in str(error), str(error))
        return
    check(f'rejects {name}', False)


def test_rejects():
    _, segment, start = impulse_segment(8, 0, 3)

    # a word one cycle after its due cycle is not seen by its slot, which then finds the FIFO empty
    late = model.Segment(0, 9, 0, segment.length)
    late.words = dict(segment.words)
    slot = start + 60
    late.words[slot - 1] = late.words.pop(slot - 2)
    run = model.simulate_segment(late, scenarios.SCQAM_CHANNELS).control.channels[8].runs[0]
    check('word after its due cycle', run.underflows == [slot], f'{run.underflows}')

    # a setting while the parser still answers a read
    busy = Builder(reset_cycles=9)
    busy.read(scenarios.ADDR_ID, 16, after=3)
    busy.parser_hi = 0
    busy.ctrl(8, 1, 0, busy.last_config + 4)
    busy.finish(200)
    expect_error('setting while busy', busy.segment(0))

    # a FLAGS read right behind a dropped packet
    near = Builder(reset_cycles=9)
    near.send(3, 0, length=0, after=3, dropped=True)
    near.place(7, model.HEADER_TAG, scenarios.header_word(2, 1, scenarios.ADDR_FLAGS))
    near.finish(100)
    expect_error('flag read at a drop', near.segment(0))

    # a word one cycle before the first slot that is early there is taken, the slot waits either way
    case, plan, start = ofdma_case(25)
    plan['skip'].add(start)
    plan['cycle'] = lambda n, slot: slot - 7 if n == 1 else slot - 2
    case.finish(start + 100)
    try:
        model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
    except model.ScenarioError as error:
        check('takes a late word with one outcome', False, str(error))

    # the same word numbered for the first slot is not seen there and is late at the next
    case, plan, start = ofdma_case(25)
    plan['skip'].add(start)
    plan['cycle'] = lambda n, slot: slot - 7 if n == 1 else slot - 2
    plan['number'] = lambda n, slot: model.slot_number(8, 0, slot - 6 * (n == 1))
    result, channel = run_case(case, start + 100)
    run = channel.runs[0]
    check('word one cycle before its slot', run.first_read is None and run.underflows == [start + 6],
          f'{run.first_read} {run.underflows}')


def test_clip_count():
    # every DAC cycle from 100 on clips, so a count is the number of cycles in its window
    def every(cycle):
        return max(0, cycle - 99)

    def value(first, last=None, clears=(), before=0):
        read = model.ClipRead(first, first if last is None else last, list(clears), before, 'read')
        return read.resolve(every)

    edges = [x for x in range(-33000, 33000) if model.clip_flag(x, 0) or model.clip_flag(0, x)]
    check('clip flag ends', edges == list(range(-33000, -32768)) + list(range(32766, 33000)))
    check('clip read up to its cycle', value(200) == 101)
    check('clip clear keeps te - 3', value(200, clears=[(190, 190)], before=1) == 200 - 186)
    check('clip clear after the read in order', value(200, clears=[(203, 203)]) == 200 - 199
          and value(200, clears=[(204, 204)]) == 101)
    check('clip count stops at 0xFFFF', value(70000) == 0xFFFF and value(70000, clears=[(69990, 69990)], before=1) == 14)
    try:
        value(200, 203)
        check('clip window that changes the count is refused', False)
    except model.ScenarioError:
        pass
    check('clip window before any clip', value(20, 60) == 0)
    try:
        value(200, clears=[(198, 205)])
        check('clip clear of uncertain cycle is refused', False)
    except model.ScenarioError:
        pass

    # the model on the block: a probe of the release, reads and a clear while every sample clips
    case = Builder(reset_cycles=9, seed=41)
    scenarios.read_clip_at(case, 6)
    case.read(scenarios.ADDR_FLAGS, 1, after=case.parser_hi)
    case.write(model.ADDR_CLIP_COUNT, [7], after=case.parser_hi)
    case.read(scenarios.ADDR_FLAGS, 1, after=case.parser_hi)
    starts, _ = scenarios.dc_clipping(case, case.parser_hi + 3)
    begin = max(starts.values()) + 300
    clipped = scenarios.clipped_by_cycle(case, begin + 200)
    first = scenarios.read_clip_at(case, next(te for te in range(begin, begin + 20)
                                              if scenarios.clip_read_fits(case, te)))
    cleared = next(te for te in range(first + 10, first + 40) if scenarios.clear_fits(case, te))
    scenarios.clear_clip_at(case, cleared)
    after = next(te for te in range(cleared + 5, cleared + 30) if scenarios.clip_read_fits(case, te))
    scenarios.read_clip_at(case, after)
    eight = next(te for te in range(after + 6, after + 40) if scenarios.clip_read_fits(case, te))
    scenarios.read_clip_at(case, eight, scenarios.ADDR_PD_COEF, 8)
    result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
    counts = scenarios.read_values(result, model.ADDR_CLIP_COUNT)
    flags = scenarios.read_values(result, scenarios.ADDR_FLAGS)
    expected = [0, sum(clipped[:first - 1]), after - cleared + 2, eight + 5 - cleared + 4]
    check('clip flag is the two SAT rule', all(clip == (x + e > 32765 or x + e < -32768) for clip, x, e
                                              in zip(result.clipped[model.DAC_DELAY:], result.r, result.e)))
    check('clip count on the block', counts == expected and flags == [0, 0] and all(clipped[begin:begin + 200]),
          f'{counts} {expected} {flags}')


def test_clip_flag():
    # DAC cycles 100 and 150 clip, and the read of FLAGS finds BAD_ADDR set
    def lone(cycle):
        return (cycle >= 100) + (cycle >= 150)

    def flags(first, clears=(), before=0):
        clip = model.ClipRead(first, first, list(clears), before, 'read', limit=1)
        return model.FlagsRead(1 << model.FLAG_BAD_ADDR, clip).resolve(lone)

    check('CLIP from tq - 4 on', flags(99) == 0x20 and flags(100) == 0x60 and flags(200) == 0x60)
    check('CLIP set again by te - 3 after a clear at te', flags(140, clears=[(103, 103)], before=1) == 0x60
          and flags(140, clears=[(104, 104)], before=1) == 0x20)
    check('CLIP after a clear and a later clip', flags(160, clears=[(104, 104)], before=1) == 0x60)

    # the model on the block: the revisions, and CLIP across a clear of the other flags
    case = Builder(reset_cycles=9, seed=43)
    case.read(model.ADDR_BUILD, 1, after=3)
    starts, _ = scenarios.dc_clipping(case, case.parser_hi + 3)
    begin = max(starts.values()) + 300
    scenarios.clipped_by_cycle(case, begin + 200)
    te = scenarios.flags_read(case, begin + 20) - 2
    scenarios.flags_clear(case, te + 4, 0x3F)
    scenarios.flags_read(case, case.parser_hi + 6)
    result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
    found = (scenarios.read_values(result, model.ADDR_BUILD), scenarios.read_values(result, scenarios.ADDR_FLAGS))
    check('BUILD and CLIP on the block', found == ([model.build_value(scenarios.SCQAM_CHANNELS)], [0x40, 0x40]), f'{found}')


def test_revision_reads():
    # words of clip_flag with bit 1 set and bit 8 clear, which a revision bit taken from bit 1 would change
    stim = os.path.join(scenarios.CASES, 'clip_flag.stim')
    if not os.path.exists(stim):
        check('vectors clip_flag present', False)
        return
    _, results = model.simulate_file(stim)

    def register(address):
        if model.ADDR_PD_COEF <= address < model.ADDR_PD_COEF + 6:
            return 'PD_COEF'
        if scenarios.ADDR_CHANNEL <= address < scenarios.ADDR_CHANNEL + 16 * scenarios.SCQAM_CHANNELS:
            return 'SC-QAM channel'
        return {model.ADDR_ID: 'ID', model.ADDR_BUILD: 'BUILD', model.ADDR_FLAGS: 'FLAGS',
                model.ADDR_DROP_COUNT: 'DROP_COUNT', model.ADDR_CLIP_COUNT: 'CLIP_COUNT'}.get(address)

    read = set()
    telling = set()
    for result in results:
        index = 0
        for _, _, first, length in result.control.reads:
            for j in range(min(length, len(result.responses) - index)):
                value = result.responses[index + j]
                read.add(register(first + j))
                if isinstance(value, int) and value >> 1 & 1 and not value >> 8 & 1:
                    telling.add(register(first + j))
            index += length
    check('clip_flag reads ID and BUILD', {'ID', 'BUILD'} <= read, f'{sorted(filter(None, read))}')
    wanted = {'FLAGS', 'DROP_COUNT', 'CLIP_COUNT', 'PD_COEF', 'SC-QAM channel'}
    check('clip_flag words with bit 1 set and bit 8 clear', wanted <= telling,
          f'missing {sorted(wanted - telling)}')


def test_vectors():
    for name in scenarios.RUNS:
        stim = os.path.join(scenarios.CASES, name + '.stim')
        if not os.path.exists(stim):
            check(f'vectors {name} present', False)
            continue
        segments, results = model.simulate_file(stim)
        expected = (('.dac', model.format_dac(segments, results)), ('.rsp', model.format_rsp(segments, results)))
        for suffix, lines in expected:
            with open(stim[:-5] + suffix) as handle:
                first = handle.readline().rstrip('\n')
                written = [line.strip() for line in handle if line.strip() and not line.startswith('#')]
            check(f'vectors {name}{suffix} header', first == scenarios.HEADER)
            check(f'vectors {name}{suffix}', written == lines)


# sets of the four-channel derivative in which every SC-QAM channel must carry data
CHANNEL_SETS = ('workload', 'latency', 'reset', 'config', 'taps', 'channels', 'capture', 'backpressure',
                'predistorter', 'early_start', 'restart_fed', 'restart_edges', 'early_window', 'scqam_rules',
                'clip_workload', 'clip_meet', 'clip_reset', 'clip_flag')


def read_file_lines(path):
    with open(path) as handle:
        first = handle.readline().rstrip('\n')
        return first, [line.strip() for line in handle if line.strip() and not line.startswith('#')]


def test_vectors_duc4():
    directory = os.path.join(scenarios.CASES, 'duc4')
    S = 4
    for name in list(scenarios.RUNS) + list(scenarios.WIDER_RUNS):
        stim = os.path.join(directory, name + '.stim')
        if not os.path.exists(stim):
            check(f'duc4 vectors {name} present', False)
            continue
        segments, results = model.simulate_file(stim)
        check(f'duc4 vectors {name} made for {S} channels', model.read_stim(stim)[1] == S)
        expected = (('.dac', model.format_dac(segments, results)), ('.rsp', model.format_rsp(segments, results)))
        for suffix, lines in expected:
            first, written = read_file_lines(stim[:-5] + suffix)
            check(f'duc4 vectors {name}{suffix} header', first == scenarios.HEADER)
            check(f'duc4 vectors {name}{suffix}', written == lines)
        reading = {ch for result in results for ch, channel in result.control.channels.items()
                   if any(run.first_read is not None for run in channel.runs)}
        if name in CHANNEL_SETS:
            check(f'duc4 {name} reads every SC-QAM channel', set(range(S)) <= reading, f'{sorted(reading)}')
        if name == 'latency':
            labels = {window[0] for segment in segments for window in segment.latencies}
            wanted = {f'scqam{ch}' for ch in range(S)} | {'ofdma0', 'ofdma1'}
            found = {label.split('_')[0] for label in labels}
            check('duc4 latency windows on all six channels', wanted <= found, f'{sorted(found)}')
        if name == 'idle_channels':
            check('duc4 idle_channels leaves channels 2 and 3 idle', not reading & {2, 3}, f'{sorted(reading)}')
            _, two = read_file_lines(os.path.join(scenarios.CASES, 'workload.dac'))
            _, four = read_file_lines(stim[:-5] + '.dac')
            check('duc4 idle_channels gives the DAC samples of the two-channel workload', two == four)
        if name == 'taps':
            committed = {ch for result in results for ch, channel in result.control.channels.items()
                         if channel.last_swap is not None}
            check('duc4 taps commits a bank to every SC-QAM channel', set(range(S)) <= committed, f'{sorted(committed)}')


def main():
    tests = [test_arithmetic, test_tables, test_unit_tap, test_cic_range, test_frequency_plan, test_latency,
             test_period_numbers, test_restart, test_packets, test_reset_words, test_reset_answers, test_rejects,
             test_clip_count, test_clip_flag]
    if '--quick' not in sys.argv:
        tests += [test_revision_reads, test_vectors, test_vectors_duc4]
    for test in tests:
        before = len(failures)
        test()
        print(f"{'ok  ' if len(failures) == before else 'FAIL'} {test.__name__}")
    print(f'{len(failures)} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
