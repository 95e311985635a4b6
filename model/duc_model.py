#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import sys
from fractions import Fraction
from collections import defaultdict, deque

HEADER_TAG = 14
PACKET_DATA_TAG = 15
OFDMA_CHANNELS = (8, 9)
SCHEDULE_LENGTH = 960
PARSE_DELAY = 3
SETTING_DELAY = 12
FRAME_SETTING_DELAY = 12
SCQAM_MIXER_DELAY = 32
OFDMA_MIXER_DELAY = 6
PD_INPUT_DELAY = 28
DAC_DELAY = 40
SCQAM_LATENCY = 138
OFDMA_LATENCY = 59
PERIOD_NUMBERS = 16
EARLY_LIMIT = 7
READY_LAST_EDGE = 2
RESET_EDGE = 3
RELEASE_PHASES = ('early', 'mid', 'late')

SCQAM_FIFO_DEPTH = 4
OFDMA_FIFO_DEPTH = 8
CONFIG_FIFO_DEPTH = 32
RESPONSE_FIFO_DEPTH = 16
MAX_PACKET_WORDS = 16
TAPS = 24
CAPTURE_SAMPLES = 4096
CAPTURE_RAM_SAMPLES = 2048
CLIP_COUNT_LIMIT = 0xFFFF
CLIP_COUNT_LAG = 4
ALL_LAYER_REVISION = 2
METAL_REVISION = 0

ID_VALUE = 0x44550001
ADDR_ID = 0x0000
ADDR_BUILD = 0x0001
ADDR_FLAGS = 0x0002
ADDR_DROP_COUNT = 0x0003
ADDR_TAP_COMMIT = 0x0004
ADDR_PD_COEF = 0x0010
ADDR_PD_APPLY = 0x0016
ADDR_CLIP_COUNT = 0x0017
ADDR_CAP_CTRL = 0x0020
ADDR_CAP_STATUS = 0x0021
ADDR_CHANNEL = 0x0100
ADDR_TAP = 0x1000
ADDR_ACTIVE_TAP = 0x1400
ADDR_CAP_DAC = 0x8000
ADDR_CAP_FB = 0x8800

REG_CTRL, REG_FCW, REG_GAIN, REG_STATUS = range(4)
STATUS_UNDERFLOW = 1
STATUS_OVERFLOW = 2

FLAG_PKT_DROP = 0
FLAG_TAP_ODD = 1
FLAG_TAP_BUSY = 2
FLAG_CAP_READ = 3
FLAG_RATE_REFUSED = 4
FLAG_BAD_ADDR = 5
FLAG_CLIP = 6
FLAG_NAMES = ('PKT_DROP', 'TAP_ODD', 'TAP_BUSY', 'CAP_READ', 'RATE_REFUSED', 'BAD_ADDR', 'CLIP')

SHAPER = (
    302, -50, -539, -741, -328, 598, 1426, 1375,
    81, -1933, -3315, -2541, 1140, 7050, 13175, 17068,
    17068, 13175, 7050, 1140, -2541, -3315, -1933, 81,
    1375, 1426, 598, -328, -741, -539, -50, 302,
)
HALFBAND = (-28, 244, -868, 2302, -5653, 20393)
COMPOSITE_REAL = (
    -25, 0, -152, -482, 0, 1297, 1169,
    0, 3095, 11474, 16384, 11474, 3095, 0,
    1169, 1297, 0, -482, -152, 0, -25,
)
COMPOSITE_IMAG = (
    -43, 0, 263, 278, 0, 749, 2025,
    0, -5361, -6625, 0, 6625, 5361, 0,
    -2025, -749, 0, -278, -263, 0, 43,
)
CIC_RATIO = (20, 40, 80)
CIC_SHIFT = (8, 10, 12)
NCO_TABLE = tuple(round(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256))

# access times used only to bound when a parser step can happen
TAP_ACCESS_WAIT = 52
PLAIN_READ_WAIT = 2
CAPTURE_READ_WAIT = 16
RESPONSE_WAIT_SLACK = 8
WATCH_MARGIN = 3
ZERO_BANK = tuple((0, 0) for _ in range(TAPS))

# cycles (s mod 240) in which a configuration access is presented to the tap RAM
TAP_PORT_SLOTS = (36, 75, 114, 153, 192, 231, 237)


class ScenarioError(Exception):
    pass



def build_value(scqam_channels, all_layer_revision=ALL_LAYER_REVISION, metal_revision=METAL_REVISION):
    return scqam_channels | all_layer_revision << 4 | metal_revision << 8


def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1)) - (1 if x < 0 else 0)) >> k


def sat(x, w):
    top = (1 << (w - 1)) - 1
    if x > top:
        return top
    if x < -top - 1:
        return -top - 1
    return x


def quant(x, k, w):
    return sat(rnd(x, k), w)


def clip_flag(x, e):
    # the SAT of p or the SAT of dac changes its argument, and the saturation inside Q does not count
    p = sat(x + e, 16)
    return p != x + e or sat(rnd(p, 2), 14) != rnd(p, 2)


def signed(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


class Arithmetic:
    quant = staticmethod(quant)
    sat = staticmethod(sat)

    @staticmethod
    def wrap(x, w):
        return signed(x, w)


class ExactArithmetic:
    # no rounding, saturation or wrap, so that every term reaches the DAC
    @staticmethod
    def quant(x, k, w):
        return Fraction(x) / (1 << k)

    @staticmethod
    def sat(x, w):
        return x

    @staticmethod
    def wrap(x, w):
        return x


def nco(phase):
    theta = (phase >> 22) & 0x3FF
    quadrant = theta >> 8
    index = theta & 0xFF
    low = NCO_TABLE[index]
    high = NCO_TABLE[255 - index]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


# schedule

def channel_ids(scqam_channels):
    return list(range(scqam_channels)) + list(OFDMA_CHANNELS)


def is_ofdma(channel):
    return channel in OFDMA_CHANNELS


def period(channel, rate):
    return 6 if is_ofdma(channel) else 240 << rate


def slot_phase(channel):
    if is_ofdma(channel):
        return 1 + 3 * (channel - 8)
    return 39 * channel


def is_slot(channel, rate, t):
    return t % period(channel, rate) == slot_phase(channel)


def first_slot(channel, rate, t):
    return t + (slot_phase(channel) - t) % period(channel, rate)


def ctrl_boundary(channel, rate, ta):
    return first_slot(channel, rate, ta + SETTING_DELAY)


def tap_port_slot(t):
    block = t - t % 240
    while True:
        for offset in TAP_PORT_SLOTS:
            if block + offset >= t:
                return block + offset
        block += 240


def frame_boundary(ta):
    return -(-(ta + FRAME_SETTING_DELAY) // 3)


def pd_boundary(ta):
    t = ta + SETTING_DELAY
    return t + (-t) % 120


def arm_boundary(ta):
    t = ta + SETTING_DELAY
    return t + (-t) % 8


def mixer_first_frame(channel, read_slot):
    if is_ofdma(channel):
        return (read_slot - 1) // 3 + OFDMA_MIXER_DELAY
    return read_slot // 3 + SCQAM_MIXER_DELAY


def word_number(data):
    return (data >> 30 & 3) << 2 | (data >> 14 & 3)


def slot_number(channel, rate, t):
    return t // period(channel, rate) % PERIOD_NUMBERS


def with_number(data, number):
    return data & 0x3FFF3FFF | (number >> 2 & 3) << 30 | (number & 3) << 14


def symbol_value(channel, data):
    if is_ofdma(channel):
        return signed(data, 14), signed(data >> 16, 14)
    return signed(data, 12), signed(data >> 16, 12)


# stimulus file

class Segment:
    def __init__(self, index, reset_cycles, fb_delay, length):
        self.index = index
        self.reset_cycles = reset_cycles
        self.fb_delay = fb_delay
        self.length = length
        self.words = {}
        self.reset_words = []
        self.ready = []
        self.latencies = []
        self.figures = []
        self.release = 'mid'
        self.reset_ready = None


def read_stim(path):
    segments = []
    scqam_channels = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith('#'):
                if len(fields) == 3 and fields[1] == 'SCQAM_CHANNELS':
                    scqam_channels = int(fields[2])
                continue
            kind = fields[0]
            try:
                if kind == 'seg':
                    index, reset_cycles, fb_delay, length = (int(f) for f in fields[1:5])
                    if index != len(segments):
                        raise ValueError('segment index out of order')
                    segments.append(Segment(index, reset_cycles, fb_delay, length))
                    continue
                segment = segments[-1]
                if kind == 'w':
                    cycle, tag, data = int(fields[1]), int(fields[2]), int(fields[3], 16)
                    if cycle in segment.words:
                        raise ValueError('two words in one cycle')
                    segment.words[cycle] = (tag, data)
                elif kind == 'q':
                    edge, tag, data = int(fields[1]), int(fields[2]), int(fields[3], 16)
                    if segment.index == 0 or not 0 <= edge < segment.reset_cycles:
                        raise ValueError('word offered outside a reset that follows a segment')
                    segment.reset_words.append((edge, tag, data))
                elif kind == 'k':
                    segment.ready.append((int(fields[1]), int(fields[2])))
                elif kind == 'lat':
                    segment.latencies.append((fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
                elif kind == 'fig':
                    segment.figures.append((int(fields[1]), int(fields[2])))
                elif kind == 'release':
                    if fields[1] not in RELEASE_PHASES or len(fields) != 2:
                        raise ValueError('unknown release phase')
                    segment.release = fields[1]
                elif kind == 'reset_ready':
                    edge = -1 if fields[1] == 'none' else int(fields[1])
                    if segment.index == 0 or segment.reset_ready is not None or edge < -1 or len(fields) != 2:
                        raise ValueError('rsp_ready given for a reset that follows no segment, or given twice')
                    segment.reset_ready = edge
                else:
                    raise ValueError('unknown line')
            except (ValueError, IndexError) as error:
                raise SystemExit(f'{path}:{number}: {error}: {line.strip()}')
    return segments, scqam_channels


# words offered around the assertion of a reset

def reset_handshakes(reset_words):
    # the source offers its words in order, each from its edge until taken, and in_ready is high up to edge 2
    taken = []
    edge = 0
    for index, (first, _, _) in enumerate(reset_words):
        edge = max(edge, first)
        if edge > READY_LAST_EDGE:
            return taken, reset_words[index:]
        taken.append(edge)
        edge += 1
    return taken, []


def with_held_words(segment):
    # words taken before the internal reset are lost with it, and the rest are offered from count 0 on
    _, held = reset_handshakes(segment.reset_words)
    if not held:
        return segment
    merged = Segment(segment.index, segment.reset_cycles, segment.fb_delay, segment.length)
    merged.words = dict(segment.words)
    merged.ready = segment.ready
    for cycle, (_, tag, data) in enumerate(held):
        if cycle in merged.words:
            raise ScenarioError(f'word held over the reset meets the word at {cycle}')
        merged.words[cycle] = (tag, data)
    return merged


# timing watch

class Watch:
    def __init__(self):
        self.changes = defaultdict(list)
        self.accesses = defaultdict(list)

    # a change caused by a parser step cannot come before the steps ahead of it
    # same(word) tells that the change leaves that word as it was, so that a read of it may come at any time
    def change(self, key, lo, hi, what, exempt=None, order=None, same=None):
        for first, last, step, kind, description, word in self.accesses[key]:
            if exempt is not None and exempt(step, kind):
                continue
            if order is not None and step < order:
                continue
            if word is not None and same is not None and same(word):
                continue
            if lo - WATCH_MARGIN <= last and first <= hi + WATCH_MARGIN:
                raise ScenarioError(f'{what} ({lo}..{hi}) is too close to {description} ({first}..{last})')
        self.changes[key].append((lo, hi, what, order, same))

    def access(self, key, lo, hi, step, kind, description, word=None):
        for first, last, what, order, same in self.changes[key]:
            if order is not None and step < order:
                continue
            if word is not None and same is not None and same(word):
                continue
            if first - WATCH_MARGIN <= hi and lo <= last + WATCH_MARGIN:
                raise ScenarioError(f'{description} ({lo}..{hi}) is too close to {what} ({first}..{last})')
        self.accesses[key].append((lo, hi, step, kind, description, word))


# control

class Run:
    def __init__(self, channel, rate, start):
        self.channel = channel
        self.rate = rate
        self.start = start
        self.end = None
        self.slots = []
        self.symbols = []
        self.taps = []
        self.underflows = []
        self.first_read = None


class ChannelState:
    def __init__(self, channel):
        self.channel = channel
        self.enable = 0
        self.rate = 0
        self.fcw = 0
        self.gain = 0x4000
        self.fcw_timeline = [(-10 ** 9, 0)]
        self.gain_timeline = [(-10 ** 9, 0x4000)]
        self.fifo = deque()
        self.accepting = False
        self.muted = False
        self.mute_from = None
        self.status = 0
        self.overflows = []
        self.restart_edge = None
        self.stop_window = None
        self.stop_at = None
        self.pending = None
        self.run = None
        self.runs = []
        self.last_rate = 0
        self.last_swap = None

    def depth(self):
        return OFDMA_FIFO_DEPTH if is_ofdma(self.channel) else SCQAM_FIFO_DEPTH


class Packet:
    def __init__(self, ta, word):
        self.ta = ta
        self.opcode = word >> 28
        self.length = (word >> 16) & 0xFF
        self.address = word & 0xFFFF


class Entry:
    def __init__(self, ta, word, packet, kind):
        self.ta = ta
        self.word = word
        self.packet = packet
        self.kind = kind


class Capture:
    def __init__(self, arm_cycle, offset):
        self.arm_cycle = arm_cycle
        self.offset = offset
        self.end = arm_cycle + offset + CAPTURE_SAMPLES
        self.dac = None
        self.fb = None


class TapRead:
    def __init__(self, control, channel, index):
        self.control = control
        self.channel = channel
        self.index = index
        self.value = None

    def resolve(self, when=None):
        control = self.control
        bank = control.spare_bank if self.channel is None else control.active_bank[self.channel]
        self.value = control.tap_word(control.banks[bank][self.index])


class CaptureRead:
    def __init__(self, capture, region, index):
        self.capture = capture
        self.region = region
        self.index = index


class ClipRead:
    # the word counts the clipped samples of DAC cycles up to a cycle in first..last, after the last clear in
    # effect, and a clear executed at te is in effect for the words read from te + 1 on
    def __init__(self, first, last, clears, before, description, limit=CLIP_COUNT_LIMIT):
        self.first = first
        self.last = last
        self.clears = clears
        self.before = before
        self.description = description
        self.limit = limit

    def outcomes(self, counted):
        values = set()
        clears = self.clears
        for last in range(self.first, self.last + 1):
            latest = last + CLIP_COUNT_LAG - 1
            for k in range(-1, len(clears)):
                if k >= 0:
                    lo, hi = clears[k]
                    if k < self.before:
                        hi = min(hi, last + 1)
                    if lo > latest:
                        break
                if k + 1 < len(clears) and (k + 1 < self.before or clears[k + 1][1] <= latest):
                    continue
                if k < 0:
                    values.add(min(counted(last), self.limit))
                    continue
                for te in range(lo, min(hi, latest) + 1):
                    values.add(min(counted(last) - counted(te - CLIP_COUNT_LAG), self.limit))
        return values

    def resolve(self, counted):
        values = self.outcomes(counted)
        if len(values) != 1:
            raise ScenarioError(f'{self.description} counts up to DAC cycle {self.first}..{self.last}, '
                                f'where the count can be {sorted(values)}')
        return values.pop()


class FlagsRead:
    # CLIP is a count of one that the clears of bit 6 reset, and the other bits are known at the read
    def __init__(self, flags, clip):
        self.flags = flags
        self.clip = clip

    def resolve(self, counted):
        return self.flags | self.clip.resolve(counted) << FLAG_CLIP


class Control:
    def __init__(self, segment, scqam_channels, reset_ready=None):
        self.segment = segment
        self.reset_ready = reset_ready
        self.reset_answers = []
        self.S = scqam_channels
        self.length = segment.length
        self.channels = {c: ChannelState(c) for c in channel_ids(scqam_channels)}
        self.watch = Watch()
        self.events = defaultdict(list)
        self.flags = 0
        self.drop_count = 0
        self.drops = []
        self.banks = [ZERO_BANK] * (scqam_channels + 1)
        self.active_bank = list(range(scqam_channels))
        self.spare_bank = scqam_channels
        self.commit = None
        self.tap_port_hi = -1
        self.tap_land_lo = -1
        self.tap_hold = None
        self.pd_staged = [0] * 6
        self.pd_pending = None
        self.pd_sets = [(-10 ** 9, (0,) * 6)]
        self.fb_offset = 0
        self.capture_busy = False
        self.capture_done = False
        self.captures = []
        self.last_capture = None
        self.clip_clears = []
        self.clip_flag_clears = []
        self.config_fifo = deque()
        self.popped = deque()
        self.arrival = None
        self.parser_packet = None
        self.parser_index = 0
        self.parser_free_lo = 0
        self.parser_free_hi = 0
        self.waiting_since = None
        self.step = 0
        self.order = (0, 0)
        self.response_fifo = deque()
        self.responses = []
        self.reads = []
        self.log = []
        self.ready_changes = sorted(segment.ready)
        self.now = 0
        self.late_reads = []
        self.left = deque(maxlen=RESPONSE_FIFO_DEPTH)

    # helpers

    def note(self, t, text):
        self.log.append(f'{t} {text}')

    def ready(self, t):
        level = 1
        for cycle, value in self.ready_changes:
            if cycle > t:
                break
            level = value
        return level

    def set_flag(self, bit, lo, hi, t, order=None):
        self.flags |= 1 << bit
        self.watch.change(f'flag{bit}', lo, hi + 2, f'{FLAG_NAMES[bit]} set', order=order)
        self.note(t, f'flag {FLAG_NAMES[bit]}')

    def count_drop(self, t, why):
        self.drop_count = min(self.drop_count + 1, 0xFFFF)
        self.drops.append((t, why))
        self.watch.change('drop', t + 1, t + 4, f'drop at {t} ({why})')

    def word_channel(self, tag):
        if tag < self.S or tag in OFDMA_CHANNELS:
            return tag
        return None

    def schedule(self, t, priority, action):
        if t < self.length:
            self.events[t].append((priority, action))

    # main loop

    def simulate(self):
        for t in range(self.length):
            self.now = t
            for _, action in sorted(self.events.pop(t, []), key=lambda item: item[0]):
                action(t)
            for channel in self.channels.values():
                run = channel.run
                if run is not None and is_slot(channel.channel, run.rate, t):
                    self.read_slot(channel, t)
            self.parser_step(t)
            if t in self.segment.words:
                tag, data = self.segment.words[t]
                if tag == HEADER_TAG:
                    self.header_arrival(t, data)
                elif tag == PACKET_DATA_TAG:
                    self.packet_data_arrival(t, data)
                else:
                    self.data_arrival(t, tag, data)
            if self.response_fifo and self.response_fifo[0] <= t and self.ready(t):
                self.left.append((t, self.response_fifo.popleft()))
        for read in self.late_reads:
            read.resolve()
        for channel in self.channels.values():
            if channel.run is not None:
                channel.run.end = None
                channel.runs.append(channel.run)
                channel.run = None
        if self.config_fifo:
            raise ScenarioError(f'{len(self.config_fifo)} configuration words are left at the end of the segment')
        if self.response_fifo and self.reset_ready is None:
            raise ScenarioError(f'{len(self.response_fifo)} response words are not delivered by the end of the segment')

    # data words and read slots

    def data_arrival(self, t, tag, data):
        ch = self.word_channel(tag)
        if ch is None:
            self.count_drop(t, f'tag {tag}')
            return
        channel = self.channels[ch]
        if channel.stop_window and channel.stop_window[0] <= t <= channel.stop_window[1]:
            raise ScenarioError(f'word for channel {ch} at {t} falls between a disable and its boundary')
        if not channel.accepting:
            self.count_drop(t, f'channel {ch} disabled')
            return

        # the word accepted in the execution cycle of an enable meets the status and the FIFO as they were
        # before the clear, and a full FIFO then drops it without a mute
        edge = channel.restart_edge
        if edge is not None and edge[0] == t:
            if edge[1]:
                self.count_drop(t, f'channel {ch} muted')
                return
            if edge[2]:
                self.count_drop(t, f'channel {ch} FIFO full at its enable')
                self.note(t, f'word for channel {ch} dropped at its enable')
                return
        elif channel.muted:
            self.count_drop(t, f'channel {ch} muted')
            return

        # a read in the cycle of the push does not make room
        if len(channel.fifo) >= channel.depth():
            self.count_drop(t, f'channel {ch} FIFO full')
            self.mute(channel, t, t + 2, STATUS_OVERFLOW)
            channel.overflows.append(t)
            self.watch.change(f'mute{ch}', t, t + 4, f'overflow of channel {ch}')
            self.note(t, f'overflow channel {ch}')
            return
        channel.fifo.append((t, symbol_value(ch, data), word_number(data)))

    def mute(self, channel, t, first_slot_muted, status):
        channel.muted = True
        channel.mute_from = first_slot_muted
        channel.status |= status

    @staticmethod
    def slot_outcome(run, head, number):
        if head is not None:
            distance = (head[2] - number) % PERIOD_NUMBERS
            if distance == 0:
                return 'read'
            if distance > EARLY_LIMIT:
                return 'underflow'
        return 'wait' if run.first_read is None else 'underflow'

    def restart_drop(self, channel, t):
        # the words that wait for a restart are numbered at the rate of its enable
        muted = channel.muted and t >= channel.mute_from
        head = channel.fifo[0] if channel.fifo and channel.fifo[0][0] <= t - 2 else None
        if muted or head is None:
            return
        distance = (head[2] - slot_number(channel.channel, channel.rate, t)) % PERIOD_NUMBERS
        if distance == 0 or distance > EARLY_LIMIT:
            channel.fifo.popleft()
            self.note(t, f'channel {channel.channel} drops word {head[2]} before its restart')

    def read_slot(self, channel, t):
        run = channel.run
        ch = channel.channel
        value = (0, 0)
        restarting = channel.pending is not None and channel.pending[0] == 'start' and t < channel.pending[1]
        muted = channel.muted and t >= channel.mute_from
        number = slot_number(ch, run.rate, t)

        # a running channel that waits for its restart drops a head word numbered for this slot or late
        if restarting:
            self.restart_drop(channel, t)
        elif not muted:
            head = channel.fifo[0] if channel.fifo and channel.fifo[0][0] <= t - 2 else None
            outcome = self.slot_outcome(run, head, number)
            if outcome == 'read':
                value = channel.fifo.popleft()[1]
                if run.first_read is None:
                    run.first_read = t
            elif outcome == 'underflow':
                self.mute(channel, t, t, STATUS_UNDERFLOW)
                run.underflows.append(t)
                self.watch.change(f'mute{ch}', t - 1, t + 3, f'underflow of channel {ch}')
                self.note(t, f'underflow channel {ch}')
        run.slots.append(t)
        run.symbols.append(value)
        if not is_ofdma(ch):
            run.taps.append(self.banks[self.active_bank[ch]])

    # configuration words at arrival

    def config_room(self, t):
        while self.popped and self.popped[0][2] < t - 8:
            self.popped.popleft()
        occupancy = len(self.config_fifo)
        recent = sum(1 for _, _, hi in self.popped if hi >= t - 1)
        young = sum(1 for entry in self.config_fifo if entry.ta >= t - 2)

        # a read waiting for room in the response FIFO is held in the parser, not in the FIFO
        held = 0
        if self.waiting_since is not None and t >= max(self.config_fifo[0].ta + PARSE_DELAY, self.parser_free_hi):
            held = 1
            recent = 0
        most = occupancy - held + recent
        least = max(occupancy - 1 - young, 0)
        return CONFIG_FIFO_DEPTH - most, CONFIG_FIFO_DEPTH - least

    def packet_data_arrival(self, t, word):
        if self.arrival is None:
            self.set_flag(FLAG_PKT_DROP, t + 1, t + 2, t)
            self.count_drop(t, 'packet data outside a packet')
            return
        self.config_fifo.append(Entry(t, word, self.arrival['packet'], 'data'))
        self.arrival['remaining'] -= 1
        if self.arrival['remaining'] == 0:
            self.arrival = None

    def header_arrival(self, t, word):
        cut = self.arrival is not None
        self.arrival = None
        if cut:
            self.set_flag(FLAG_PKT_DROP, t + 1, t + 2, t)
            self.note(t, 'write cut by a header')
        packet = Packet(t, word)
        if packet.opcode not in (1, 2):
            dropped, why = True, 'bad opcode'
        elif packet.opcode == 1 and not 1 <= packet.length <= MAX_PACKET_WORDS:
            dropped, why = True, 'bad write length'
        elif packet.opcode == 2 and packet.length == 0:
            dropped, why = True, 'zero read length'
        else:
            need = 1 + (packet.length if packet.opcode == 1 else 0)
            least, most = self.config_room(t)
            if need <= least:
                dropped, why = False, ''
            elif need > most:
                dropped, why = True, 'configuration FIFO full'
            else:
                raise ScenarioError(f'packet at {t} needs {need} words and meets a FIFO with {least}..{most} free')

        # the data words of a dropped packet belong to no packet and are dropped one by one as they come
        # a lone tap left by the cut waits for the next header that is kept
        if dropped:
            self.set_flag(FLAG_PKT_DROP, t + 1, t + 2, t)
            self.count_drop(t, why)
            self.note(t, f'packet dropped ({why})')
            return
        self.config_fifo.append(Entry(t, word, packet, 'header'))
        if packet.opcode == 1:
            self.arrival = {'packet': packet, 'remaining': packet.length}

    # parser

    def parser_step(self, t):
        if not self.config_fifo:
            return
        entry = self.config_fifo[0]
        if t < entry.ta + PARSE_DELAY or t < self.parser_free_lo:
            return
        if entry.kind == 'header' and entry.packet.opcode == 2:
            count = min(entry.packet.length, MAX_PACKET_WORDS)
            if RESPONSE_FIFO_DEPTH - len(self.response_fifo) < count:
                if self.waiting_since is None:
                    self.waiting_since = t
                return
        waited = self.waiting_since is not None
        since = self.waiting_since
        self.waiting_since = None
        self.config_fifo.popleft()
        lo = t
        header_hi = max(entry.ta + PARSE_DELAY, self.parser_free_hi)
        hi = max(header_hi, t)
        watch_lo = lo
        if waited:
            hi = max(hi, t + RESPONSE_WAIT_SLACK)
            watch_lo = t - 4

        # answer word i is read in tw + 1 + i, where tw is te + 1 for an answer that fits at once, and for
        # one that waits it is this cycle, after the handshake that freed the last place, if the header surely
        # executed before it and the words that left had long been waiting in the response FIFO
        if not waited:
            room = t + 1 if lo == hi else None
        elif header_hi < t and all(left - written >= RESPONSE_WAIT_SLACK for left, written in self.left
                                   if left >= since):
            room = t
        else:
            room = None
        self.step += 1
        self.order = (self.step, 0)
        if entry.kind == 'header':
            if self.tap_hold is not None:
                if self.commit is not None:
                    raise ScenarioError(f'tap {self.tap_hold[0]} left by a cut write is both odd and busy')
                self.set_flag(FLAG_TAP_ODD, watch_lo, hi, t, self.order)
                self.note(t, f'tap {self.tap_hold[0]} left by a cut write refused')
            self.tap_hold = None
            self.parser_packet = entry.packet
            self.parser_index = 0
            if entry.packet.opcode == 2:
                busy_lo, busy_hi = self.read_packet(entry, t, watch_lo, hi, room)
            else:
                busy_lo, busy_hi = 1, 1
        else:
            if entry.packet is not self.parser_packet:
                raise ScenarioError('data word without its header')
            address = (entry.packet.address + self.parser_index) & 0xFFFF
            last = self.parser_index == entry.packet.length - 1
            self.parser_index += 1
            busy_lo, busy_hi = self.write_register(address, entry, t, watch_lo, hi, last)
        self.parser_free_lo = t + busy_lo
        self.parser_free_hi = hi + busy_hi
        self.popped.append((entry.ta, lo - 2, hi))

    def require_exact(self, entry, lo, hi, what):
        if not lo == hi == entry.ta + PARSE_DELAY:
            raise ScenarioError(f'{what} is executed at {lo}..{hi}, not at {entry.ta + PARSE_DELAY}')

    # register writes

    def write_register(self, address, entry, t, lo, hi, last):
        value = entry.word
        description = f'write {address:#06x} accepted at {entry.ta}'
        if ADDR_TAP <= address < ADDR_TAP + TAPS:
            return self.write_tap(address - ADDR_TAP, value, entry, t, lo, hi, last, description)
        if self.tap_hold is not None:
            raise ScenarioError('tap pairing state left open')
        if address == ADDR_FLAGS:
            for bit in range(6):
                if value >> bit & 1:
                    self.watch.access(f'flag{bit}', lo, hi, self.order, 'write', description)
            self.flags &= ~value & 0x3F
            if value >> FLAG_CLIP & 1:
                margin = 0 if lo == hi else WATCH_MARGIN
                self.clip_flag_clears.append((lo - margin, hi + margin))
                self.note(t, f'CLIP cleared at {lo}..{hi}')
        elif address == ADDR_DROP_COUNT:
            self.watch.access('drop', lo, hi, self.order, 'write', description)
            self.drop_count = 0
        elif address == ADDR_TAP_COMMIT:
            self.tap_commit(value & 7, entry, t, lo, hi, description)
        elif ADDR_PD_COEF <= address < ADDR_PD_COEF + 6:
            self.pd_staged[address - ADDR_PD_COEF] = signed(value, 18)
        elif address == ADDR_PD_APPLY:
            self.pd_apply(entry, t, lo, hi, description)
        elif address == ADDR_CLIP_COUNT:
            margin = 0 if lo == hi else WATCH_MARGIN
            self.clip_clears.append((lo - margin, hi + margin))
            self.note(t, f'clip count cleared at {lo}..{hi}')
        elif address == ADDR_CAP_CTRL:
            self.capture_control(value, entry, t, lo, hi, description)
        elif self.channel_register(address) is not None:
            ch, register = self.channel_register(address)
            channel = self.channels[ch]
            if register == REG_CTRL:
                self.write_ctrl(channel, value, entry, t, lo, hi, description)
            elif register == REG_FCW:
                self.require_exact(entry, lo, hi, description)
                channel.fcw = value & 0xFFFFFFFF
                self.add_timeline(channel.fcw_timeline, frame_boundary(entry.ta), channel.fcw)
            elif register == REG_GAIN:
                self.require_exact(entry, lo, hi, description)
                channel.gain = value & 0xFFFF
                self.add_timeline(channel.gain_timeline, frame_boundary(entry.ta), channel.gain)
            else:
                self.set_flag(FLAG_BAD_ADDR, lo, hi, t, self.order)
        else:
            self.set_flag(FLAG_BAD_ADDR, lo, hi, t, self.order)
        return 1, 1

    def add_timeline(self, timeline, frame, value):
        if frame < timeline[-1][0]:
            raise ScenarioError('setting boundaries out of order')
        if frame == timeline[-1][0]:
            timeline[-1] = (frame, value)
        else:
            timeline.append((frame, value))

    def channel_register(self, address):
        if not ADDR_CHANNEL <= address < ADDR_CHANNEL + 0x100:
            return None
        ch = (address - ADDR_CHANNEL) >> 4
        register = address & 0xF
        if ch not in self.channels or register > REG_STATUS:
            return None
        return ch, register

    def write_ctrl(self, channel, value, entry, t, lo, hi, description):
        ch = channel.channel
        enable = value & 1
        rate = (value >> 1) & 3
        self.require_exact(entry, lo, hi, description)
        if is_ofdma(ch) and rate:
            raise ScenarioError(f'{description} gives a rate code to an OFDMA channel')
        if (channel.enable and rate != channel.rate) or rate == 3:
            self.set_flag(FLAG_RATE_REFUSED, lo, hi, t, self.order)
            self.note(t, f'channel {ch} rate refused')
            return
        stop_before = None
        if channel.pending is not None:
            if not (enable and channel.pending[0] == 'stop'):
                raise ScenarioError(f'{description} comes before the boundary of the previous CTRL write')
            stop_before = channel.pending[1]
            channel.stop_window = (channel.stop_window[0], t - 1)
        ta = entry.ta
        channel.enable = enable
        channel.rate = rate
        if enable:
            channel.restart_edge = (t, channel.muted, len(channel.fifo) >= channel.depth())
            channel.fifo.clear()
            channel.muted = False
            channel.mute_from = None
            channel.status = 0
            channel.accepting = True
            boundary = ctrl_boundary(ch, rate, ta)
            channel.pending = ('start', boundary)
            # an enable before the end slot of a stop makes that stop a restart, and a start at or before
            # the end slot takes the old run's place there
            if stop_before is not None and boundary <= stop_before:
                channel.stop_at = None
            self.schedule(boundary, 0, lambda when: self.start_run(channel, rate, when))
            self.note(t, f'channel {ch} start at {boundary} rate {rate}')
        elif channel.run is not None:
            boundary = ctrl_boundary(ch, channel.run.rate, ta)
            channel.pending = ('stop', boundary)
            channel.stop_at = boundary
            channel.stop_window = (t - 1, boundary + 2)
            for w in (t - 1,):
                if w in self.segment.words and self.segment.words[w][0] == ch:
                    raise ScenarioError(f'word for channel {ch} at {w} meets its disable accepted at {ta}')
            self.schedule(boundary, 0, lambda when: self.stop_run(channel, when))
            self.note(t, f'channel {ch} stop at {boundary}')

    def start_run(self, channel, rate, t):
        if channel.run is not None:
            channel.run.end = t
            channel.runs.append(channel.run)
        swap = channel.last_swap
        if swap is not None and swap[0] != swap[1] and t <= swap[1] + 2:
            raise ScenarioError(f'channel {channel.channel} starts at {t} inside an uncertain tap swap {swap}')
        commit = self.commit
        if commit is not None and commit['channel'] == channel.channel and commit['lo'] != commit['hi']:
            raise ScenarioError(f'channel {channel.channel} starts at {t} with an uncertain tap swap pending')
        channel.run = Run(channel.channel, rate, t)
        channel.last_rate = rate
        channel.pending = None

    def stop_run(self, channel, t):
        if channel.stop_at != t:
            return
        channel.stop_at = None

        # with an enable executed since the stop, the end slot keeps the fifo for the new run
        if channel.pending is not None and channel.pending[0] == 'start':
            self.restart_drop(channel, t)
            channel.run.end = t
            channel.runs.append(channel.run)
            channel.run = None
            self.note(t, f'channel {channel.channel} run ends before its restart')
            return
        channel.run.end = t
        channel.runs.append(channel.run)
        channel.run = None
        channel.pending = None
        channel.accepting = False
        if channel.fifo:
            raise ScenarioError(f'channel {channel.channel} FIFO holds words when its run ends at {t}')

    # tap bank

    def write_tap(self, k, value, entry, t, lo, hi, last, description):
        tap = (signed(value, 16), signed(value >> 16, 16))
        if k % 2 == 0:
            if self.tap_hold is not None:
                raise ScenarioError('tap pairing state left open')
            if last:
                if self.commit is not None:
                    raise ScenarioError(f'{description} is both odd and busy')
                self.set_flag(FLAG_TAP_ODD, lo, hi, t, self.order)
                return 1, 1
            self.tap_hold = (k, tap, lo)
            return 1, 1
        hold = self.tap_hold
        self.tap_hold = None
        if hold is None or hold[0] != k - 1:
            if self.commit is not None:
                raise ScenarioError(f'{description} is both odd and busy')
            self.set_flag(FLAG_TAP_ODD, lo, hi, t, self.order)
            return 1, 1
        self.watch.access('commit_pending', hold[2], hi, self.order, 'tap write', description)
        if self.commit is not None:
            self.set_flag(FLAG_TAP_BUSY, lo, hi, t, self.order)
            self.note(t, f'tap pair {k - 1} refused, commit pending')
            return 1, 1
        port_hi = max(self.tap_port_hi, hi) + TAP_ACCESS_WAIT
        self.tap_port_hi = port_hi
        self.tap_land_lo = lo + 1
        self.watch.access('taps_spare', hold[2], port_hi, self.order, 'write', description)
        bank = list(self.banks[self.spare_bank])
        bank[k - 1] = hold[1]
        bank[k] = tap
        self.banks[self.spare_bank] = tuple(bank)
        return 1, TAP_ACCESS_WAIT

    def tap_commit(self, ch, entry, t, lo, hi, description):
        if ch >= self.S:
            if self.commit is not None:
                raise ScenarioError(f'{description} names a missing channel while a commit is pending')
            self.set_flag(FLAG_BAD_ADDR, lo, hi, t, self.order)
            return
        self.watch.access('commit_pending', lo, hi, self.order, 'commit', description)
        if self.commit is not None:
            self.set_flag(FLAG_TAP_BUSY, lo, hi, t, self.order)
            self.note(t, f'commit for channel {ch} refused, commit pending')
            return
        self.require_exact(entry, lo, hi, description)
        channel = self.channels[ch]
        if channel.pending is not None:
            raise ScenarioError(f'{description} meets a pending CTRL write of channel {ch}')
        if channel.run is not None:
            rates = {channel.run.rate}
        else:
            rates = {channel.rate, channel.last_rate, 0}
        start = entry.ta + SETTING_DELAY
        earliest = min(first_slot(ch, r, max(start, self.tap_land_lo)) for r in rates)
        latest = max(first_slot(ch, r, max(start, self.tap_port_hi)) for r in rates)
        if channel.run is not None and earliest != latest:
            raise ScenarioError(f'{description} swaps a running channel at an uncertain slot {earliest}..{latest}')
        self.commit = {'channel': ch, 'lo': earliest, 'hi': latest, 'order': self.order}
        self.schedule(earliest, 1, self.swap_banks)
        self.note(t, f'commit channel {ch} at {earliest}..{latest}')

    def swap_banks(self, t):
        commit = self.commit
        ch = commit['channel']
        self.active_bank[ch], self.spare_bank = self.spare_bank, self.active_bank[ch]
        self.commit = None
        self.channels[ch].last_swap = (commit['lo'], commit['hi'])
        lo, hi, order = commit['lo'], commit['hi'], commit['order']
        self.watch.change('commit_pending', lo - 1, hi + 2, f'swap of channel {ch}')

        def earlier_write(step, kind):
            return kind == 'write' and step < order

        old_active, old_spare = self.banks[self.spare_bank], self.banks[self.active_bank[ch]]

        def same(word):
            return old_active[word] == old_spare[word]

        self.watch.change('taps_spare', lo - 1, hi + 1, f'swap of channel {ch}', earlier_write, same=same)
        self.watch.change(f'taps_active{ch}', lo - 1, hi + 1, f'swap of channel {ch}', same=same)
        self.note(t, f'swap channel {ch}')

    # predistorter and capture settings

    def pd_apply(self, entry, t, lo, hi, description):
        self.require_exact(entry, lo, hi, description)
        self.watch.access('pd_pending', lo, hi, self.order, 'write', description)
        if self.pd_pending is not None:
            raise ScenarioError(f'{description} while an apply is pending')
        boundary = pd_boundary(entry.ta)
        coefficients = tuple(self.pd_staged)
        self.pd_pending = boundary

        def land(when):
            self.pd_sets.append((boundary, coefficients))
            self.pd_pending = None
            self.watch.change('pd_pending', boundary - 1, boundary + 2, 'predistorter apply')

        self.schedule(boundary, 2, land)
        if boundary >= self.length:
            self.pd_sets.append((boundary, coefficients))
        self.note(t, f'predistorter apply at {boundary}')

    def capture_control(self, value, entry, t, lo, hi, description):
        offset = (value >> 16) & 0x3FF
        self.watch.access('capture', lo, hi, self.order, 'write', description)
        self.fb_offset = offset
        if self.capture_busy:
            if value & 1:
                self.note(t, 'arm ignored')
            return
        if not value & 1:
            return
        self.require_exact(entry, lo, hi, description)
        capture = Capture(arm_boundary(entry.ta), offset)
        self.captures.append(capture)
        self.capture_busy = True
        self.capture_done = False

        def finish(when):
            self.capture_busy = False
            self.capture_done = True
            self.last_capture = capture
            self.watch.change('capture', capture.end - 1, capture.end + 24, 'end of capture')

        self.schedule(capture.end, 3, finish)
        self.note(t, f'capture armed, Tarm {capture.arm_cycle}, FB_OFFSET {offset}')

    # register reads

    def answers_at_reset(self):
        # words left at the end are taken at edges 0 to 3 of the next reset's assertion, one an edge while
        # rsp_ready is high, and the internal reset clears the rest at edge 3
        left = len(self.response_fifo)
        if not left:
            return 0
        if left < len(self.responses) or self.parser_free_hi >= self.length:
            raise ScenarioError(f'{left} answer words are left for the reset, but the segment takes some of its '
                                f'answers or may still be reading at its end')
        for edge in range(RESET_EDGE + 1):
            if self.response_fifo and 0 <= self.reset_ready <= edge:
                self.response_fifo.popleft()
                self.reset_answers.append(edge)
        lost = len(self.response_fifo)
        self.response_fifo.clear()
        return lost

    def read_packet(self, entry, t, lo, hi, room=None):
        packet = entry.packet
        count = min(packet.length, MAX_PACKET_WORDS)
        self.reads.append((t, entry.ta, packet.address, count))
        busy_hi = 0
        busy_lo = count
        port_lo = lo
        plain = room is not None
        for j in range(count):
            address = (packet.address + j) & 0xFFFF
            wait = self.read_wait(address)
            word_lo = lo + j
            word_hi = hi + busy_hi + wait
            busy_hi += wait
            if address in (ADDR_CLIP_COUNT, ADDR_FLAGS):
                # the word read in tq counts up to DAC cycle tq - 4, exact if no tap or capture word comes first
                if plain:
                    first = last = room + 1 + j - CLIP_COUNT_LAG
                else:
                    first, last = word_lo - CLIP_COUNT_LAG - WATCH_MARGIN, word_hi + WATCH_MARGIN
                description = f'read {address:#06x} accepted at {entry.ta}, word {j}'
                if address == ADDR_CLIP_COUNT:
                    self.responses.append(ClipRead(first, last, self.clip_clears, len(self.clip_clears), description))
                    self.response_fifo.append(t + j + 1)
                    continue
                clip = ClipRead(first, last, self.clip_flag_clears, len(self.clip_flag_clears), description, limit=1)
            if wait != PLAIN_READ_WAIT:
                plain = False
            if self.tap_address(address) is not None:
                # each access takes a later slot of the tap port than the one before it
                port_lo = tap_port_slot(max(port_lo, word_lo) + 1)
                word_lo = port_lo
                busy_lo = max(busy_lo, port_lo - t + 1)
            self.order = (self.step, j)
            value = self.read_register(address, t, word_lo, word_hi, f'read {address:#06x} accepted at {entry.ta}')
            if address == ADDR_FLAGS:
                value = FlagsRead(value, clip)
            self.responses.append(value)
            self.response_fifo.append(t + j + 1)
        return busy_lo, busy_hi + 2

    def tap_address(self, address):
        if ADDR_TAP <= address < ADDR_TAP + TAPS:
            return None, address - ADDR_TAP
        if ADDR_ACTIVE_TAP <= address < ADDR_ACTIVE_TAP + 32 * self.S and (address - ADDR_ACTIVE_TAP) % 32 < TAPS:
            return divmod(address - ADDR_ACTIVE_TAP, 32)
        return None

    def tap_read(self, channel, index, lo):
        # the value is the bank's word in the cycle of the access, so it is taken at the access's earliest cycle
        read = TapRead(self, channel, index)
        if lo <= self.now:
            read.resolve()
        elif lo < self.length:
            self.schedule(lo, 9, read.resolve)
        else:
            self.late_reads.append(read)
        return read

    def read_wait(self, address):
        if ADDR_TAP <= address < ADDR_TAP + TAPS or ADDR_ACTIVE_TAP <= address < ADDR_ACTIVE_TAP + 32 * self.S:
            return TAP_ACCESS_WAIT
        if ADDR_CAP_DAC <= address < ADDR_CAP_FB + CAPTURE_RAM_SAMPLES:
            return CAPTURE_READ_WAIT
        return PLAIN_READ_WAIT

    def read_register(self, address, t, lo, hi, description):
        step = self.order
        watch = self.watch
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_BUILD:
            return build_value(self.S)
        if address == ADDR_FLAGS:
            for bit in range(6):
                watch.access(f'flag{bit}', lo, hi, step, 'read', description)
            return self.flags
        if address == ADDR_DROP_COUNT:
            watch.access('drop', lo, hi, step, 'read', description)
            return self.drop_count
        if address == ADDR_TAP_COMMIT:
            watch.access('commit_pending', lo, hi, step, 'read', description)
            return 1 if self.commit is not None else 0
        if ADDR_PD_COEF <= address < ADDR_PD_COEF + 6:
            return self.pd_staged[address - ADDR_PD_COEF] & 0xFFFFFFFF
        if address == ADDR_PD_APPLY:
            watch.access('pd_pending', lo, hi, step, 'read', description)
            return 1 if self.pd_pending is not None else 0
        if address == ADDR_CAP_CTRL:
            return self.fb_offset << 16
        if address == ADDR_CAP_STATUS:
            watch.access('capture', lo, hi, step, 'read', description)
            return (1 if self.capture_busy else 0) | (2 if self.capture_done else 0)
        located = self.channel_register(address)
        if located is not None:
            ch, register = located
            channel = self.channels[ch]
            if register == REG_CTRL:
                return channel.enable | channel.rate << 1
            if register == REG_FCW:
                return channel.fcw
            if register == REG_GAIN:
                return channel.gain
            watch.access(f'mute{ch}', lo, hi, step, 'read', description)
            return channel.status
        located = self.tap_address(address)
        if located is not None:
            ch, k = located
            port_hi = max(self.tap_port_hi, hi) + TAP_ACCESS_WAIT
            self.tap_port_hi = port_hi
            key = 'taps_spare' if ch is None else f'taps_active{ch}'
            watch.access(key, lo, port_hi, step, 'read', description, word=k)
            return self.tap_read(ch, k, lo)
        if ADDR_CAP_DAC <= address < ADDR_CAP_FB + CAPTURE_RAM_SAMPLES:
            watch.access('capture', lo, hi, step, 'read', description)
            if self.capture_busy:
                self.set_flag(FLAG_CAP_READ, lo, hi, t, self.order)
                return 0
            if address < ADDR_CAP_FB:
                return CaptureRead(self.last_capture, 'dac', address - ADDR_CAP_DAC)
            return CaptureRead(self.last_capture, 'fb', address - ADDR_CAP_FB)
        self.set_flag(FLAG_BAD_ADDR, lo, hi, t, self.order)
        return 0

    @staticmethod
    def tap_word(tap):
        return (tap[0] & 0xFFFF) | (tap[1] & 0xFFFF) << 16


# datapath

def preequalizer(run, count, arith=Arithmetic):
    out = []
    symbols = run.symbols
    for n in range(count):
        taps = run.taps[n]
        acc_i = acc_q = 0
        for k in range(min(TAPS, n + 1)):
            x_i, x_q = symbols[n - k]
            h_i, h_q = taps[k]
            acc_i += h_i * x_i - h_q * x_q
            acc_q += h_i * x_q + h_q * x_i
        out.append((arith.quant(acc_i, 12, 16), arith.quant(acc_q, 12, 16)))
    return out


def shaper(y, arith=Arithmetic):
    u = []
    for n in range(len(y)):
        for p in range(4):
            acc_i = acc_q = 0
            for j in range(8):
                if n - j < 0:
                    break
                g = SHAPER[4 * j + p]
                acc_i += g * y[n - j][0]
                acc_q += g * y[n - j][1]
            u.append((arith.quant(acc_i, 14, 16), arith.quant(acc_q, 14, 16)))
    return u


def cic(u, rate, count, arith=Arithmetic):
    ratio = CIC_RATIO[rate]
    shift = CIC_SHIFT[rate]
    combs = []
    previous = [(0, 0)] * 3
    for sample in u:
        d1 = (sample[0] - previous[0][0], sample[1] - previous[0][1])
        d2 = (d1[0] - previous[1][0], d1[1] - previous[1][1])
        d3 = (d2[0] - previous[2][0], d2[1] - previous[2][1])
        previous = [sample, d1, d2]
        combs.append(d3)
    v = []
    a1 = [0, 0]
    a2 = [0, 0]
    a3 = [0, 0]
    for i in range(count):
        z = combs[i // ratio] if i % ratio == 0 else (0, 0)
        out = []
        for part in range(2):
            a1[part] = arith.wrap(a1[part] + z[part], 30)
            a2[part] = arith.wrap(a2[part] + a1[part], 30)
            a3[part] = arith.wrap(a3[part] + a2[part], 30)
            out.append(arith.quant(a3[part], shift, 16))
        v.append(tuple(out))
    return combs, v


def halfband(x, count, arith=Arithmetic):
    def sample(n):
        return x[n] if 0 <= n < len(x) else (0, 0)

    o = []
    for j in range(count):
        n, phase = divmod(j, 2)
        if phase:
            centre = sample(n - 5)
            o.append((2 * centre[0], 2 * centre[1]))
            continue
        acc_i = acc_q = 0
        for k, b in enumerate(HALFBAND):
            near = sample(n - k)
            far = sample(n - 11 + k)
            acc_i += b * (near[0] + far[0])
            acc_q += b * (near[1] + far[1])
        o.append((arith.quant(acc_i, 14, 16), arith.quant(acc_q, 14, 16)))
    return o


def timeline_value(timeline, frames, frame):
    return timeline[bisect.bisect_right(frames, frame) - 1][1]


class Result:
    pass


def simulate_segment(segment, scqam_channels, dump=None, arith=Arithmetic, reset_ready=None):
    segment = with_held_words(segment)
    control = Control(segment, scqam_channels, reset_ready)
    control.simulate()
    lost = control.answers_at_reset()
    length = segment.length
    frames = (length - DAC_DELAY - 1) // 3 + 1 if length > DAC_DELAY else 0
    combined_i = [0] * frames
    combined_q = [0] * frames
    channel_dump = {}

    # channel chains and mixer
    for ch, channel in control.channels.items():
        fcw_frames = [f for f, _ in channel.fcw_timeline]
        gain_frames = [f for f, _ in channel.gain_timeline]
        rows = []
        for number, run in enumerate(channel.runs):
            first = mixer_first_frame(ch, run.start)
            stop = frames if run.end is None else min(mixer_first_frame(ch, run.end), frames)
            count = stop - first
            if count <= 0:
                continue
            if is_ofdma(ch):
                needed = (count - 1) // 2 + 1
                if needed > len(run.symbols):
                    raise ScenarioError(f'channel {ch} run at {run.start} lacks samples')
                w = halfband(run.symbols[:needed], count, arith)
                stages = {'x': run.symbols[:needed], 'o': w}
            else:
                ratio = CIC_RATIO[run.rate]
                needed = (count - 1) // (4 * ratio) + 1
                if needed > len(run.symbols):
                    raise ScenarioError(f'channel {ch} run at {run.start} lacks symbols')
                y = preequalizer(run, needed, arith)
                u = shaper(y, arith)
                d3, w = cic(u, run.rate, count, arith)
                stages = {'x': run.symbols[:needed], 'y': y, 'u': u, 'd3': d3, 'v': w}
            phase = 0
            for index in range(count):
                frame = first + index
                gain = timeline_value(channel.gain_timeline, gain_frames, frame)
                fcw = timeline_value(channel.fcw_timeline, fcw_frames, frame)
                w_i, w_q = w[index]
                a = arith.quant(gain * w_i, 14, 16)
                b = arith.quant(gain * w_q, 14, 16)
                cos, sin = nco(phase)
                m_i = arith.quant(a * cos - b * sin, 15, 16)
                m_q = arith.quant(a * sin + b * cos, 15, 16)
                combined_i[frame] += m_i
                combined_q[frame] += m_q
                if dump is not None:
                    rows.append((frame, number, w_i, w_q, phase, gain, m_i, m_q))
                phase = (phase + fcw) & 0xFFFFFFFF
            if dump is not None:
                channel_dump[(ch, number)] = (run, stages)
        if dump is not None and rows:
            channel_dump[(ch, 'w')] = rows
    combined_i = [arith.sat(x, 18) for x in combined_i]
    combined_q = [arith.sat(x, 18) for x in combined_q]

    # composite interpolator
    samples = max(length - DAC_DELAY, 0)
    r = []
    for t in range(samples):
        frame, phase = divmod(t, 3)
        acc = 0
        for j in range(7):
            if frame - j < 0:
                break
            tap = 3 * j + phase
            acc += COMPOSITE_REAL[tap] * combined_i[frame - j] - COMPOSITE_IMAG[tap] * combined_q[frame - j]
        r.append(arith.quant(acc, 16, 16))

    # predistorter
    set_starts = [b - PD_INPUT_DELAY for b, _ in control.pd_sets]
    x2 = []
    x3 = []
    e_values = []
    p_values = []
    pd_rows = []
    dac = []
    clipped = []
    for t in range(samples):
        x = r[t]
        x2.append(arith.quant(x * x, 15, 16))
        x3.append(arith.quant(x2[t] * x, 15, 16))
        coefficients = control.pd_sets[bisect.bisect_right(set_starts, t) - 1][1]
        acc = 0
        for m in range(3):
            if t - m < 0:
                break
            acc += coefficients[m] * x2[t - m] + coefficients[3 + m] * x3[t - m]
        e = arith.quant(acc, 16, 16)
        p = arith.sat(x + e, 16)
        e_values.append(e)
        p_values.append(p)
        value = arith.quant(p, 2, 14)
        dac.append(value)
        clip = arith is Arithmetic and clip_flag(x, e)
        clipped.append(clip)
        if dump is not None:
            pd_rows.append((t, x, x2[t], x3[t], e, p, value, int(clip)))
    dac_data = [0] * min(length, DAC_DELAY) + dac

    # clipped samples by DAC cycle, the DAC port register holding sample t in cycle t + 40
    clip_total = [0] * (min(length, DAC_DELAY) + 1)
    for clip in clipped:
        clip_total.append(clip_total[-1] + clip)

    def counted(cycle):
        return clip_total[max(0, min(cycle + 1, len(clip_total) - 1))]

    # feedback loop and capture
    delay = segment.fb_delay

    def feedback(t):
        if delay <= 0 or t - delay < 0 or t - delay >= length:
            return 0
        return dac_data[t - delay] >> 2

    for capture in control.captures:
        if capture.end <= length and arith is Arithmetic:
            capture.dac = [dac_data[capture.arm_cycle + k] for k in range(CAPTURE_SAMPLES)]
            capture.fb = [feedback(capture.arm_cycle + capture.offset + k) for k in range(CAPTURE_SAMPLES)]
    responses = []
    for value in control.responses:
        if isinstance(value, TapRead):
            value = value.value
        if isinstance(value, (ClipRead, FlagsRead)):
            value = value.resolve(counted)
        if isinstance(value, CaptureRead):
            if value.capture is None:
                value = 0
            else:
                source = value.capture.dac if value.region == 'dac' else value.capture.fb
                value = (source[2 * value.index] & 0xFFFF) | (source[2 * value.index + 1] & 0xFFFF) << 16
        responses.append(value)
    del responses[len(responses) - lost:]

    result = Result()
    result.control = control
    result.dac_data = dac_data
    result.responses = responses
    result.r = r
    result.combined = (combined_i, combined_q)
    result.x2 = x2
    result.x3 = x3
    result.e = e_values
    result.p = p_values
    result.clipped = [False] * min(length, DAC_DELAY) + clipped
    if dump is not None:
        write_dump(dump, segment, control, result, channel_dump, pd_rows, feedback)
    return result


def write_dump(directory, segment, control, result, channel_dump, pd_rows, feedback):
    os.makedirs(directory, exist_ok=True)
    prefix = os.path.join(directory, f'seg{segment.index}')

    def table(name, header, rows):
        with open(f'{prefix}_{name}.txt', 'w') as handle:
            handle.write('# ' + header + '\n')
            for row in rows:
                handle.write(' '.join(str(v) for v in row) + '\n')

    for key, content in channel_dump.items():
        ch, number = key
        if number == 'w':
            table(f'ch{ch}_w', 'frame run w_i w_q phase gain m_i m_q', content)
            continue
        run, stages = content
        tag = f'ch{ch}_run{number}'
        table(f'{tag}_x', f'n read_slot x_i x_q (run rate {run.rate}, start {run.start}, end {run.end})',
              [(n, run.slots[n], s[0], s[1]) for n, s in enumerate(stages['x'])])
        for stage in ('y', 'u', 'd3', 'v', 'o'):
            if stage in stages:
                rows = [(i, s[0], s[1]) for i, s in enumerate(stages[stage])]
                table(f'{tag}_{stage}', f'index {stage}_i {stage}_q', rows)
        if 'y' in stages:
            table(f'{tag}_taps', 'n tap0_i tap0_q ... tap23_i tap23_q',
                  [(n,) + tuple(v for tap in run.taps[n] for v in tap) for n in range(len(stages['y']))])
    combined_i, combined_q = result.combined
    table('C', 'frame c_i c_q', [(f, combined_i[f], combined_q[f]) for f in range(len(combined_i))])
    table('r', 't r', list(enumerate(result.r)))
    table('pd', 't x x2 x3 e p dac clipped', pd_rows)
    table('dac_data', 'cycle dac_data fb_data', [(t, v, feedback(t)) for t, v in enumerate(result.dac_data)])
    rows = []
    index = 0
    for executed, accepted, address, count in control.reads:
        words = ' '.join(f'{v & 0xFFFFFFFF:08x}' for v in result.responses[index:index + count])
        rows.append((accepted, executed, f'{address:#06x}', count, words))
        index += count
    table('responses', 'accepted executed address count words', rows)
    table('drops', 'cycle reason', control.drops)
    with open(f'{prefix}_events.txt', 'w') as handle:
        handle.write('\n'.join(control.log) + '\n')


def simulate_file(path, scqam_channels=None, dump=None):
    segments, stated = read_stim(path)
    channels = scqam_channels if scqam_channels is not None else stated
    if channels is None:
        raise SystemExit(f'{path}: SC-QAM channel count not given')
    results = []
    following = [later.reset_ready for later in segments[1:]] + [None]
    for segment, reset_ready in zip(segments, following):
        try:
            results.append(simulate_segment(segment, channels, dump, reset_ready=reset_ready))
        except ScenarioError as error:
            raise ScenarioError(f'{path} segment {segment.index}: {error}') from None
    return segments, results


def format_dac(segments, results):
    lines = []
    for segment, result in zip(segments, results):
        lines.append(f'seg {segment.index}')
        lines.extend(f'{v & 0x3FFF:04x}' for v in result.dac_data)
    return lines


def format_rsp(segments, results):
    lines = []
    for segment, result in zip(segments, results):
        lines.append(f'seg {segment.index}')
        lines.extend(f'{v & 0xFFFFFFFF:08x}' for v in result.responses)
    return lines


def read_expected(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith('#')]


def main():
    parser = argparse.ArgumentParser(description='bit-exact, cycle-timed model of aquarius_duc')
    parser.add_argument('stim', help='tests/cases/NAME.stim')
    parser.add_argument('--dump', metavar='DIR', help='write intermediate sequences to DIR')
    parser.add_argument('--channels', type=int, help='SC-QAM channel count when the stimulus does not give it')
    args = parser.parse_args()
    try:
        segments, results = simulate_file(args.stim, args.channels, args.dump)
    except ScenarioError as error:
        print(f'scenario error: {error}', file=sys.stderr)
        return 1
    status = 0
    base = args.stim[:-5] if args.stim.endswith('.stim') else args.stim
    for suffix, lines in (('.dac', format_dac(segments, results)), ('.rsp', format_rsp(segments, results))):
        if not os.path.exists(base + suffix):
            continue
        if read_expected(base + suffix) != lines:
            print(f'{base + suffix} differs from the model')
            status = 1
        else:
            print(f'{base + suffix} matches the model')
    for segment, result in zip(segments, results):
        print(f'segment {segment.index}: {segment.length} cycles, {len(result.responses)} response words, '
              f'{len(result.control.drops)} dropped words')
    return status


if __name__ == '__main__':
    sys.exit(main())
