diff --git a/design.json b/design.json
index 0eed069..a0b10b9 100644
--- a/design.json
+++ b/design.json
@@ -57,14 +57,14 @@
   "timescale": "1ns/1ps",
   "plusargs": [
    "+test=workload",
-   "+test=latency",
-   "+test=reset,reset_edge,release_hold,reset_answer",
+   "+test=latency,clip_saturate",
+   "+test=reset,reset_edge,release_hold,reset_answer,clip_reset",
    "+test=config,cut_dropped,cut_full",
    "+test=taps",
    "+test=channels,restart_fed,restart_edges",
-   "+test=capture",
+   "+test=capture,clip_meet",
    "+test=backpressure,read_credit",
-   "+test=predistorter",
+   "+test=predistorter,clip_workload",
    "+test=early_start,early_window",
    "+test=overflow,scqam_rules",
    "+test=packet_cut"
diff --git a/model/duc_model.py b/model/duc_model.py
index 7ca5f6b..a8d4876 100644
--- a/model/duc_model.py
+++ b/model/duc_model.py
@@ -34,6 +34,8 @@ MAX_PACKET_WORDS = 16
 TAPS = 24
 CAPTURE_SAMPLES = 4096
 CAPTURE_RAM_SAMPLES = 2048
+CLIP_COUNT_LIMIT = 0xFFFF
+CLIP_COUNT_LAG = 4
 
 ID_VALUE = 0x44550001
 ADDR_ID = 0x0000
@@ -43,6 +45,7 @@ ADDR_DROP_COUNT = 0x0003
 ADDR_TAP_COMMIT = 0x0004
 ADDR_PD_COEF = 0x0010
 ADDR_PD_APPLY = 0x0016
+ADDR_CLIP_COUNT = 0x0017
 ADDR_CAP_CTRL = 0x0020
 ADDR_CAP_STATUS = 0x0021
 ADDR_CHANNEL = 0x0100
@@ -119,6 +122,12 @@ def quant(x, k, w):
     return sat(rnd(x, k), w)
 
 
+def clip_flag(x, e):
+    # the SAT of p or the SAT of dac changes its argument, and the saturation inside Q does not count
+    p = sat(x + e, 16)
+    return p != x + e or sat(rnd(p, 2), 14) != rnd(p, 2)
+
+
 def signed(x, w):
     x &= (1 << w) - 1
     return x - (1 << w) if x >> (w - 1) else x
@@ -461,6 +470,45 @@ class CaptureRead:
         self.index = index
 
 
+class ClipRead:
+    # the word counts the clipped samples of DAC cycles up to a cycle in first..last, after the last clear in
+    # effect, and a clear executed at te is in effect for the words read from te + 1 on
+    def __init__(self, first, last, clears, before, description):
+        self.first = first
+        self.last = last
+        self.clears = clears
+        self.before = before
+        self.description = description
+
+    def outcomes(self, counted):
+        values = set()
+        clears = self.clears
+        for last in range(self.first, self.last + 1):
+            latest = last + CLIP_COUNT_LAG - 1
+            for k in range(-1, len(clears)):
+                if k >= 0:
+                    lo, hi = clears[k]
+                    if k < self.before:
+                        hi = min(hi, last + 1)
+                    if lo > latest:
+                        break
+                if k + 1 < len(clears) and (k + 1 < self.before or clears[k + 1][1] <= latest):
+                    continue
+                if k < 0:
+                    values.add(min(counted(last), CLIP_COUNT_LIMIT))
+                    continue
+                for te in range(lo, min(hi, latest) + 1):
+                    values.add(min(counted(last) - counted(te - CLIP_COUNT_LAG), CLIP_COUNT_LIMIT))
+        return values
+
+    def resolve(self, counted):
+        values = self.outcomes(counted)
+        if len(values) != 1:
+            raise ScenarioError(f'{self.description} counts up to DAC cycle {self.first}..{self.last}, '
+                                f'where the count can be {sorted(values)}')
+        return values.pop()
+
+
 class Control:
     def __init__(self, segment, scqam_channels, reset_ready=None):
         self.segment = segment
@@ -489,6 +537,7 @@ class Control:
         self.capture_done = False
         self.captures = []
         self.last_capture = None
+        self.clip_clears = []
         self.config_fifo = deque()
         self.popped = deque()
         self.arrival = None
@@ -506,6 +555,7 @@ class Control:
         self.ready_changes = sorted(segment.ready)
         self.now = 0
         self.late_reads = []
+        self.left = deque(maxlen=RESPONSE_FIFO_DEPTH)
 
     # helpers
 
@@ -560,7 +610,7 @@ class Control:
                 else:
                     self.data_arrival(t, tag, data)
             if self.response_fifo and self.response_fifo[0] <= t and self.ready(t):
-                self.response_fifo.popleft()
+                self.left.append((t, self.response_fifo.popleft()))
         for read in self.late_reads:
             read.resolve()
         for channel in self.channels.values():
@@ -735,14 +785,27 @@ class Control:
                     self.waiting_since = t
                 return
         waited = self.waiting_since is not None
+        since = self.waiting_since
         self.waiting_since = None
         self.config_fifo.popleft()
         lo = t
-        hi = max(entry.ta + PARSE_DELAY, self.parser_free_hi, t)
+        header_hi = max(entry.ta + PARSE_DELAY, self.parser_free_hi)
+        hi = max(header_hi, t)
         watch_lo = lo
         if waited:
             hi = max(hi, t + RESPONSE_WAIT_SLACK)
             watch_lo = t - 4
+
+        # answer word i is read in tw + 1 + i, where tw is te + 1 for an answer that fits at once, and for
+        # one that waits it is this cycle, after the handshake that freed the last place, if the header surely
+        # executed before it and the words that left had long been waiting in the response FIFO
+        if not waited:
+            room = t + 1 if lo == hi else None
+        elif header_hi < t and all(left - written >= RESPONSE_WAIT_SLACK for left, written in self.left
+                                   if left >= since):
+            room = t
+        else:
+            room = None
         self.step += 1
         self.order = (self.step, 0)
         if entry.kind == 'header':
@@ -755,7 +818,7 @@ class Control:
             self.parser_packet = entry.packet
             self.parser_index = 0
             if entry.packet.opcode == 2:
-                busy_lo, busy_hi = self.read_packet(entry, t, watch_lo, hi)
+                busy_lo, busy_hi = self.read_packet(entry, t, watch_lo, hi, room)
             else:
                 busy_lo, busy_hi = 1, 1
         else:
@@ -796,6 +859,10 @@ class Control:
             self.pd_staged[address - ADDR_PD_COEF] = signed(value, 18)
         elif address == ADDR_PD_APPLY:
             self.pd_apply(entry, t, lo, hi, description)
+        elif address == ADDR_CLIP_COUNT:
+            margin = 0 if lo == hi else WATCH_MARGIN
+            self.clip_clears.append((lo - margin, hi + margin))
+            self.note(t, f'clip count cleared at {lo}..{hi}')
         elif address == ADDR_CAP_CTRL:
             self.capture_control(value, entry, t, lo, hi, description)
         elif self.channel_register(address) is not None:
@@ -1044,19 +1111,32 @@ class Control:
         self.response_fifo.clear()
         return lost
 
-    def read_packet(self, entry, t, lo, hi):
+    def read_packet(self, entry, t, lo, hi, room=None):
         packet = entry.packet
         count = min(packet.length, MAX_PACKET_WORDS)
         self.reads.append((t, entry.ta, packet.address, count))
         busy_hi = 0
         busy_lo = count
         port_lo = lo
+        plain = room is not None
         for j in range(count):
             address = (packet.address + j) & 0xFFFF
             wait = self.read_wait(address)
             word_lo = lo + j
             word_hi = hi + busy_hi + wait
             busy_hi += wait
+            if address == ADDR_CLIP_COUNT:
+                # the word read in tq counts up to DAC cycle tq - 4, exact if no tap or capture word comes first
+                if plain:
+                    first = last = room + 1 + j - CLIP_COUNT_LAG
+                else:
+                    first, last = word_lo - CLIP_COUNT_LAG - WATCH_MARGIN, word_hi + WATCH_MARGIN
+                description = f'read {address:#06x} accepted at {entry.ta}, word {j}'
+                self.responses.append(ClipRead(first, last, self.clip_clears, len(self.clip_clears), description))
+                self.response_fifo.append(t + j + 1)
+                continue
+            if wait != PLAIN_READ_WAIT:
+                plain = False
             if self.tap_address(address) is not None:
                 # each access takes a later slot of the tap port than the one before it
                 port_lo = tap_port_slot(max(port_lo, word_lo) + 1)
@@ -1325,6 +1405,7 @@ def simulate_segment(segment, scqam_channels, dump=None, arith=Arithmetic, reset
     p_values = []
     pd_rows = []
     dac = []
+    clipped = []
     for t in range(samples):
         x = r[t]
         x2.append(arith.quant(x * x, 15, 16))
@@ -1341,10 +1422,20 @@ def simulate_segment(segment, scqam_channels, dump=None, arith=Arithmetic, reset
         p_values.append(p)
         value = arith.quant(p, 2, 14)
         dac.append(value)
+        clip = arith is Arithmetic and clip_flag(x, e)
+        clipped.append(clip)
         if dump is not None:
-            pd_rows.append((t, x, x2[t], x3[t], e, p, value))
+            pd_rows.append((t, x, x2[t], x3[t], e, p, value, int(clip)))
     dac_data = [0] * min(length, DAC_DELAY) + dac
 
+    # clipped samples by DAC cycle, the DAC port register holding sample t in cycle t + 40
+    clip_total = [0] * (min(length, DAC_DELAY) + 1)
+    for clip in clipped:
+        clip_total.append(clip_total[-1] + clip)
+
+    def counted(cycle):
+        return clip_total[max(0, min(cycle + 1, len(clip_total) - 1))]
+
     # feedback loop and capture
     delay = segment.fb_delay
 
@@ -1361,6 +1452,8 @@ def simulate_segment(segment, scqam_channels, dump=None, arith=Arithmetic, reset
     for value in control.responses:
         if isinstance(value, TapRead):
             value = value.value
+        if isinstance(value, ClipRead):
+            value = value.resolve(counted)
         if isinstance(value, CaptureRead):
             if value.capture is None:
                 value = 0
@@ -1380,6 +1473,7 @@ def simulate_segment(segment, scqam_channels, dump=None, arith=Arithmetic, reset
     result.x3 = x3
     result.e = e_values
     result.p = p_values
+    result.clipped = [False] * min(length, DAC_DELAY) + clipped
     if dump is not None:
         write_dump(dump, segment, control, result, channel_dump, pd_rows, feedback)
     return result
@@ -1414,7 +1508,7 @@ def write_dump(directory, segment, control, result, channel_dump, pd_rows, feedb
     combined_i, combined_q = result.combined
     table('C', 'frame c_i c_q', [(f, combined_i[f], combined_q[f]) for f in range(len(combined_i))])
     table('r', 't r', list(enumerate(result.r)))
-    table('pd', 't x x2 x3 e p dac', pd_rows)
+    table('pd', 't x x2 x3 e p dac clipped', pd_rows)
     table('dac_data', 'cycle dac_data fb_data', [(t, v, feedback(t)) for t, v in enumerate(result.dac_data)])
     rows = []
     index = 0
diff --git a/model/scenarios.py b/model/scenarios.py
index 91e1b31..7ed12f2 100644
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -9,7 +9,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import duc_model as model
 from duc_model import (
-    ADDR_ACTIVE_TAP, ADDR_CAP_CTRL, ADDR_CAP_DAC, ADDR_CAP_FB, ADDR_CAP_STATUS, ADDR_CHANNEL,
+    ADDR_ACTIVE_TAP, ADDR_CAP_CTRL, ADDR_CAP_DAC, ADDR_CAP_FB, ADDR_CAP_STATUS, ADDR_CHANNEL, ADDR_CLIP_COUNT,
     ADDR_DROP_COUNT, ADDR_FLAGS, ADDR_ID, ADDR_PD_APPLY, ADDR_PD_COEF, ADDR_TAP, ADDR_TAP_COMMIT,
     HEADER_TAG, OFDMA_LATENCY, PACKET_DATA_TAG, REG_CTRL, REG_FCW, REG_GAIN, REG_STATUS, SCQAM_LATENCY,
     arm_boundary, channel_ids, ctrl_boundary, first_slot, frame_boundary, is_ofdma, is_slot, pd_boundary,
@@ -23,6 +23,7 @@ CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 OP_WRITE = 1
 OP_READ = 2
 FIG_WINDOW = 30720
+CLOSING_TAIL = 30
 QAM_LEVELS = (-1536, -512, 512, 1536)
 
 
@@ -412,6 +413,15 @@ class Builder:
             raise BuildError('word after the end of the segment')
         return self
 
+    def closing_read(self, address, length=1):
+        # after the last configuration word of the segment, with the parser idle, so that it executes at h + 3
+        words = [t for t, (tag, _) in self.words.items() if tag in (HEADER_TAG, PACKET_DATA_TAG)]
+        h = self.free_config(max(max(words, default=-100) + 6, self.last_config + 6, self.parser_hi))
+        self.send(OP_READ, address, length=length, header_at=h)
+        if h + CLOSING_TAIL > self.length:
+            raise BuildError(f'no room for the closing read at {h} in a segment of {self.length} cycles')
+        return h
+
     def segment(self, index):
         segment = model.Segment(index, self.reset_cycles, self.fb_delay, self.length)
         segment.words = dict(self.words)
@@ -2100,6 +2110,414 @@ def read_values_all(result, register):
     return values
 
 
+# clip count
+
+CLIP_DC_WORD = 0x00001FFF
+
+
+def clip_reads(result):
+    reads = [value for value in result.control.responses if isinstance(value, model.ClipRead)]
+    return reads, read_values(result, ADDR_CLIP_COUNT)
+
+
+def clipped_by_cycle(case, length):
+    # clipped DAC cycles of the traffic alone, before any read or clear is placed
+    case.finish(length)
+    return model.simulate_segment(case.segment(0), case.S).clipped
+
+
+def read_clip_at(case, te, address=ADDR_CLIP_COUNT, length=1):
+    case.send(OP_READ, address, length=length, header_at=te - 3)
+    return te
+
+
+def clip_read_fits(case, te):
+    return te - 3 not in case.words and te - 3 >= case.last_config + 4 and te - 1 >= case.parser_hi
+
+
+def clear_fits(case, te):
+    ta = te - 3
+    return ta not in case.words and not case.maybe_due(ta) and case.header_slot(ta) is not None \
+        and ta + 2 >= case.parser_hi
+
+
+def clear_clip_at(case, te, value=0):
+    case.setting(ADDR_CLIP_COUNT, [value], te - 3)
+    return te
+
+
+def dc_clipping(case, after, gain=0xFFFF):
+    # both OFDMA channels at a constant full-scale sample and FCW 0 give a constant composite, and three
+    # square terms of +2.0 push every sample over the top
+    for ch in model.OFDMA_CHANNELS:
+        ta, _ = case.frame_setting(ch, gain=gain, after=after)
+        after = ta + 6
+    case.write(ADDR_PD_COEF, [0x1FFFF, 0x1FFFF, 0x1FFFF], after=after)
+    ta, _ = case.pd_apply(case.last_config + 6)
+    starts, t = start_channels(case, model.OFDMA_CHANNELS, ta + 6)
+    for ch in model.OFDMA_CHANNELS:
+        case.plans[ch][-1]['data'] = lambda n: CLIP_DC_WORD
+    return starts, t
+
+
+def full_scale(case, after):
+    # every channel at a constant full-scale word and FCW 0, so the composite itself reaches the top on one
+    # phase of each frame with the coefficients zero
+    t = after
+    for ch in range(case.S):
+        t = case.load_taps(ch, {0: (16384, 0), 1: (0, 0)}, t)
+    for ch in channel_ids(case.S):
+        ta, _ = case.frame_setting(ch, gain=0xFFFF, after=t)
+        t = ta + 6
+    starts, t = start_channels(case, channel_ids(case.S), t)
+    for ch in channel_ids(case.S):
+        word = CLIP_DC_WORD if is_ofdma(ch) else 0x000007FF
+        case.plans[ch][-1]['data'] = lambda n, value=word: value
+    return starts, t
+
+
+def phase_clipping(case, channels, after, gain=0xFFFF, taps_main=(32000, 0), ofdma_spread=4000, seed=1500):
+    # SC-QAM corner symbols in phase at the mixer, and random OFDMA samples, as in the predistorter set
+    rng = case.rng
+    t = after
+    for ch in channels:
+        if not is_ofdma(ch):
+            t = case.load_taps(ch, random_taps(rng, (0, 1), main=taps_main, spread=500), t)
+    for ch in channels:
+        mhz = 102.4 if not is_ofdma(ch) else 14.0 + 2 * (ch - 8)
+        ta, _ = case.frame_setting(ch, fcw_for(mhz), gain, after=t)
+        t = ta + 6
+    starts, t = start_channels(case, channels, t)
+    for ch in channels:
+        if is_ofdma(ch):
+            source = random.Random(seed + ch)
+            case.plans[ch][-1]['data'] = lambda n, source=source: ofdma_word(source, spread=ofdma_spread)
+        else:
+            turns = model.mixer_first_frame(ch, starts[ch]) % 4
+            i, q = ((1, 1), (-1, 1), (-1, -1), (1, -1))[turns]
+            word = (i * 2047 & 0xFFF) | (q * 2047 & 0xFFF) << 16
+            case.plans[ch][-1]['data'] = lambda n, value=word: value
+    return starts, t
+
+
+def random_clipping(case, channels, after, gain, coefficients, ofdma_spread=3500):
+    rng = case.rng
+    t = after
+    for ch in channels:
+        if not is_ofdma(ch):
+            t = case.load_taps(ch, workload_taps(rng), t)
+    frequencies = {0: 31.0, 1: 77.5, 8: 142.0, 9: 181.0}
+    for ch in channels:
+        ta, _ = case.frame_setting(ch, fcw_for(frequencies[ch]), gain, after=t)
+        t = ta + 6
+    case.write(ADDR_PD_COEF, coefficients, after=t)
+    ta, _ = case.pd_apply(case.last_config + 6)
+    starts, t = start_channels(case, channels, ta + 6)
+    for ch in channels:
+        if is_ofdma(ch):
+            source = random.Random(case.seed + ch)
+            case.plans[ch][-1]['data'] = lambda n, source=source: ofdma_word(source, spread=ofdma_spread)
+    return starts, t
+
+
+def settled(starts):
+    # the SC-QAM shaper spans eight symbols, so its output reaches full scale about 2,000 cycles after the start
+    return max(start + (300 if is_ofdma(ch) else 2100) for ch, start in starts.items())
+
+
+def spaced_reads(case, clipped, first, last, step):
+    te = first
+    while te < last:
+        while not clip_read_fits(case, te):
+            te += 1
+        read_clip_at(case, te)
+        te += step
+
+
+def pattern_reads(case, clipped, first, last, per_offset=2):
+    # a word read in tq counts DAC cycles up to tq - 4, so a lone clip at tq - 4 is counted and one at tq - 3
+    # to tq is not
+    te = first
+    wanted = {k: per_offset for k in range(5)}
+    while te < last and any(wanted.values()):
+        tq = te + 2
+        near = [clipped[tq - k] for k in range(7)]
+        for k, left in wanted.items():
+            alone = near[k] and sum(near[:6]) == 1
+            if left and alone and clip_read_fits(case, te):
+                read_clip_at(case, te)
+                wanted[k] -= 1
+                te += 12
+                break
+        te += 1
+    if any(wanted.values()):
+        raise BuildError(f'no lone clip for reads at offsets {[k for k, v in wanted.items() if v]}')
+    return te
+
+
+def meeting_clears(case, clipped, first, last, per_case=2):
+    # the sample of DAC cycle te - 3 is counted after a clear at te, the sample of te - 4 is cleared
+    te = first
+    wanted = {3: per_case, 4: per_case}
+    while te < last and any(wanted.values()):
+        near = [clipped[te - k] for k in range(7)]
+        for k, left in wanted.items():
+            alone = near[k] and sum(near[1:7]) == 1
+            if left and alone and clear_fits(case, te):
+                clear_clip_at(case, te, value=0xFFFFFFFF if wanted[k] % 2 else 0)
+                wanted[k] -= 1
+                after = te + 6
+                while not clip_read_fits(case, after):
+                    after += 1
+                read_clip_at(case, after)
+                te = after + 12
+                break
+        te += 1
+    if any(wanted.values()):
+        raise BuildError(f'no lone clip for clears with the sample at te - {[k for k, v in wanted.items() if v]}')
+    return te
+
+
+def clip_exact(label, count=None):
+    def check(result):
+        reads, values = clip_reads(result)
+        inexact = [read.description for read in reads if read.first != read.last]
+        if inexact or (count is not None and len(reads) != count):
+            print(f'{label}: {len(reads)} CLIP_COUNT words, not exact: {inexact}', file=sys.stderr)
+            return False
+        return True
+
+    return (label, check)
+
+
+def run_clip_workload():
+    builders = []
+
+    # segment 0: a large GAIN on both channel types, coefficients zero, so only the top clips
+    case = Builder(reset_cycles=10, seed=1501)
+    starts, t = phase_clipping(case, channel_ids(case.S), 3)
+    begin = settled(starts)
+    clipped = clipped_by_cycle(case, begin + 1500)
+    spaced_reads(case, clipped, begin, begin + 1400, 37)
+    case.checks.append(clip_exact('gain reads exact'))
+    builders.append(case)
+
+    # segment 1: coefficients with a cube term push p over the top and under the bottom, both types running
+    case = Builder(reset_cycles=11, seed=1502)
+    starts, t = random_clipping(case, channel_ids(case.S), 3, 0xC000, [0, 0, 0, 0x1FFFF, 0x1FFFF, 0x1FFFF])
+    begin = settled(starts)
+    clipped = clipped_by_cycle(case, begin + 1500)
+    spaced_reads(case, clipped, begin, begin + 1400, 41)
+    case.checks.append(clip_exact('coefficient reads exact'))
+    builders.append(case)
+
+    # segments 2 and 3: each channel type clips on its own through the coefficients
+    for index, channels in ((2, range(case.S)), (3, model.OFDMA_CHANNELS)):
+        case = Builder(reset_cycles=9, seed=1501 + index)
+        starts, t = random_clipping(case, channels, 3, 0xFFFF, [0, 0, 0, 0x1FFFF, 0x1FFFF, 0x1FFFF])
+        begin = settled(starts)
+        clipped = clipped_by_cycle(case, begin + 1200)
+        spaced_reads(case, clipped, begin, begin + 1100, 53)
+        case.checks.append(clip_exact(f'reads exact in segment {index}'))
+        builders.append(case)
+
+    # segment 4: a constant composite, the largest square coefficient and a small cube coefficient put x + e
+    # exactly on 32766, which only the SAT of dac clips, then on 32765, which is not clipped
+    case = Builder(reset_cycles=9, seed=1505)
+    starts, t = dc_clipping(case, 3, gain=0xFFFF)
+    begin = max(starts.values()) + 300
+    probe = Builder(reset_cycles=9, seed=1505)
+    probe.words, probe.plans = dict(case.words), case.plans
+    probe.finish(begin + 30)
+    levels = model.simulate_segment(probe.segment(0), case.S)
+    x = levels.r[begin - model.DAC_DELAY]
+    x2 = levels.x2[begin - model.DAC_DELAY]
+    x3 = levels.x3[begin - model.DAC_DELAY]
+    square = 0x1FFFF
+    t = begin
+    for target in (32766, 32765, 32766):
+        estimate = (((target - x) << 16) - square * x2) // x3
+        cube = next(c for c in range(estimate - 8, estimate + 9)
+                    if model.quant(square * x2 + c * x3, 16, 16) == target - x)
+        case.write(ADDR_PD_COEF, [square, 0, 0, cube & 0x3FFFF, 0, 0], after=t)
+        ta, boundary = case.pd_apply(case.last_config + 6)
+        t = boundary + 200
+    clipped = clipped_by_cycle(case, t + 200)
+    spaced_reads(case, clipped, begin, t + 150, 31)
+    case.checks.append(clip_exact('reads exact at the top edge'))
+    case.checks.append(('x + e on 32766 and 32765', lambda result: {32765, 32766} <= {
+        x + e for x, e in zip(result.r, result.e)}))
+    builders.append(case)
+    return builders
+
+
+def run_clip_meet():
+    builders = []
+
+    # segment 0: the release probe, then lone clips near reads and clears
+    case = Builder(reset_cycles=10, seed=1601)
+    read_clip_at(case, 6)
+    case.read(ADDR_FLAGS, 1, after=case.parser_hi)
+    case.write(ADDR_CLIP_COUNT, [0x1234], after=case.parser_hi)
+    case.read(ADDR_FLAGS, 1, after=case.parser_hi)
+    starts, t = random_clipping(case, channel_ids(case.S), case.parser_hi, 0xA000,
+                                [0, 0, 0, 0x1FFFF, 0x1FFFF, 0x1FFFF])
+    begin = settled(starts)
+    clipped = clipped_by_cycle(case, begin + 9000)
+    te = pattern_reads(case, clipped, begin, begin + 4000)
+    te = meeting_clears(case, clipped, te + 20, begin + 8500)
+    expect_reads(case, 'release probe', {ADDR_FLAGS: [0, 0]})
+    case.checks.append(clip_exact('reads exact'))
+    builders.append(case)
+
+    # segment 1: every sample clips, with a two-word write from PD_APPLY, a read of eight words from
+    # PD_COEF and the same read waiting for room behind sixteen words
+    case = Builder(reset_cycles=10, seed=1602)
+    starts, t = dc_clipping(case, 3)
+    begin = max(starts.values()) + 300
+    clipped = clipped_by_cycle(case, begin + 900)
+    if not all(clipped[begin:begin + 900]):
+        raise BuildError('constant traffic does not clip every sample')
+    spaced_reads(case, clipped, begin, begin + 60, 19)
+    te = case.parser_hi + 8
+    while not clear_fits(case, te):
+        te += 1
+    clear_clip_at(case, te)
+    te += 5
+    while not clip_read_fits(case, te):
+        te += 1
+    read_clip_at(case, te)
+    _, cycles = case.send(OP_WRITE, ADDR_PD_APPLY, [1, 0], after=case.parser_hi + 3)
+    case.read(ADDR_CLIP_COUNT, 1, after=case.parser_hi)
+
+    # writes to the neighbours and to the other counters leave the count alone
+    neighbours = ((ADDR_FLAGS, 0x3F), (ADDR_DROP_COUNT, 0), (ADDR_CLIP_COUNT + 1, 1), (ADDR_PD_COEF + 5, 0))
+    for address, value in neighbours:
+        case.write(address, [value], after=case.parser_hi)
+        case.read(ADDR_CLIP_COUNT, 1, after=case.parser_hi)
+    case.read(ADDR_PD_COEF, 8, after=max(pd_boundary(cycles[0]) + 6, case.parser_hi))
+    case.read(ADDR_CLIP_COUNT, 1, after=case.parser_hi)
+    hold = case.parser_hi + 6
+    case.ready.append((hold, 0))
+    case.read(ADDR_PD_COEF, 16, after=hold + 3)
+    case.read(ADDR_PD_COEF, 8, after=case.last_config)
+    release = case.last_config + 40
+    case.ready.append((release, 1))
+    case.parser_hi = release + 60
+    case.read(ADDR_CLIP_COUNT, 1, after=case.parser_hi)
+    case.checks.append(clip_exact('reads exact with every sample clipped'))
+    builders.append(case)
+    return builders
+
+
+def run_clip_saturate():
+    case = Builder(reset_cycles=9, seed=1701)
+    starts, t = dc_clipping(case, 3)
+    begin = max(starts.values()) + 300
+    length = begin + 66100
+    clipped = clipped_by_cycle(case, length)
+    totals = [0]
+    for clip in clipped:
+        totals.append(totals[-1] + clip)
+
+    # one word counts exactly 0xFFFF samples, taken from a longer read where the header's cycle is taken
+    for target in (1000, 65520, 65535, 65545, 65600, 66000):
+        last = next(cycle for cycle in range(len(clipped)) if totals[cycle + 1] >= target)
+        if target != 0xFFFF:
+            te = last + 2
+            while not clip_read_fits(case, te):
+                te += 1
+            read_clip_at(case, te)
+            continue
+        for index in range(8):
+            te = last + 2 - index
+            if clip_read_fits(case, te):
+                read_clip_at(case, te, ADDR_CLIP_COUNT - index, index + 1)
+                break
+        else:
+            raise BuildError('no read counts exactly 0xFFFF')
+    te = case.parser_hi + 8
+    while not clear_fits(case, te):
+        te += 1
+    clear_clip_at(case, te)
+    te += 6
+    while not clip_read_fits(case, te):
+        te += 1
+    read_clip_at(case, te)
+    case.checks.append(clip_exact('reads exact'))
+    case.checks.append(('count stops at 0xFFFF', lambda result: clip_reads(result)[1][1:6] ==
+                        [clip_reads(result)[1][1]] + [0xFFFF] * 4 and clip_reads(result)[1][1] < 0xFFFF))
+    return [case]
+
+
+CLIP_RESETS = [(reset_cycles, release) for reset_cycles in (1, 2, 3) for release in model.RELEASE_PHASES]
+
+
+def clip_reads_from_count_zero(case, cycles):
+    # the first read is the one the parser executes first after the reset, from a header taken at count 0
+    found = []
+    for te in cycles:
+        while not clip_read_fits(case, te):
+            te += 1
+        read_clip_at(case, te)
+        found.append(te)
+    return found
+
+
+def clipping_to_the_end(case, after, tail=150):
+    starts, t = dc_clipping(case, after)
+    begin = max(starts.values()) + 300
+    clipped = clipped_by_cycle(case, begin + tail)
+    if not all(clipped[begin:]):
+        raise BuildError('constant traffic does not clip every sample')
+    return begin, clipped
+
+
+def run_clip_reset():
+    builders = []
+
+    # segment 0: the composite at full scale up to the reset, so that the predistorter registers that the
+    # reset leaves hold clipping samples
+    case = Builder(reset_cycles=10, seed=1801)
+    starts, t = full_scale(case, 3)
+    begin = settled(starts)
+    clipped = clipped_by_cycle(case, begin + 400)
+    spaced_reads(case, clipped, begin, begin + 200, 23)
+    case.checks.append(clip_exact('reads before the reset exact'))
+    builders.append(case)
+
+    # segment 1: a reset of 8 cycles, a read accepted at count 0, then every sample clipping up to the next
+    # reset
+    case = Builder(reset_cycles=8, seed=1802)
+    read_clip_at(case, 3)
+    case.read(ADDR_FLAGS, 1, after=case.parser_hi)
+    read_clip_at(case, case.parser_hi + 9)
+    begin, clipped = clipping_to_the_end(case, case.parser_hi + 3, tail=300)
+    spaced_reads(case, clipped, begin - 200, begin + 200, 29)
+    expect_reads(case, 'count 0 after the reset', {ADDR_FLAGS: [0]})
+    case.checks.append(('reads at count 0', lambda result: clip_reads(result)[1][:2] == [0, 0]))
+    builders[0].checks.append(('composite clips before the reset', lambda result: sum(result.clipped[-30:]) >= 9
+                               and not any(result.e[-30:])))
+    case.checks.append(clip_exact('reads after the reset exact'))
+    builders.append(case)
+
+    # segments 2 to 10: resets of 1 to 3 cycles in each release phase, each asserted while every sample clips.
+    # After a reset of 1 cycle the transport stages in u_config leave reset at edge 4, so a flag registered at
+    # edge 3 would still reach the count
+    for index, (reset_cycles, release) in enumerate(CLIP_RESETS, 2):
+        case = Builder(reset_cycles=reset_cycles, seed=1801 + index)
+        case.release = release
+        reads = clip_reads_from_count_zero(case, (3, 9, 30, 90))
+        begin, clipped = clipping_to_the_end(case, case.parser_hi + 3)
+        spaced_reads(case, clipped, begin - 150, begin + 100, 31)
+        builders[-1].checks.append(('every sample clips up to the reset', lambda result: all(result.clipped[-40:])))
+        case.checks.append((f'reads from count 0 give 0 after a reset of {reset_cycles}',
+                            lambda result, count=len(reads): clip_reads(result)[1][:count] == [0] * count))
+        case.checks.append(clip_exact(f'reads after the reset of {reset_cycles} cycles exact'))
+        builders.append(case)
+    return builders
+
+
 RUNS = {
     'workload': run_workload,
     'latency': run_latency,
@@ -2123,6 +2541,10 @@ RUNS = {
     'early_window': run_early_window,
     'scqam_rules': run_scqam_rules,
     'reset_answer': run_reset_answer,
+    'clip_workload': run_clip_workload,
+    'clip_meet': run_clip_meet,
+    'clip_saturate': run_clip_saturate,
+    'clip_reset': run_clip_reset,
 }
 
 
@@ -2182,6 +2604,7 @@ def write_lines(path, lines):
 
 def generate(name, directory, verbose=True):
     builders = RUNS[name]()
+    closing = builders[-1].closing_read(ADDR_CLIP_COUNT)
     segments = [case.segment(index) for index, case in enumerate(builders)]
     results = []
     following = [later.reset_ready for later in builders[1:]] + [None]
@@ -2199,6 +2622,9 @@ def generate(name, directory, verbose=True):
             if found != window[1]:
                 raise BuildError(f'{name} {window[0]}: the model gives latency {found}, not {window[1]}')
         results.append(result)
+    final = results[-1].control.responses[-1]
+    if not isinstance(final, model.ClipRead):
+        raise BuildError(f'{name}: the closing read at {closing} is not the last response')
     extra = POST_CHECKS.get(name)
     if extra is not None:
         extra(builders, results)
@@ -2218,7 +2644,9 @@ def generate(name, directory, verbose=True):
     if verbose:
         detail = ', '.join(f'seg {i}: {case.length}' for i, case in enumerate(builders))
         responses = sum(len(r.responses) for r in results)
-        print(f'{name:13s} {cycles:7d} cycles ({detail}); {responses} response words')
+        span = f'{final.first}' if final.first == final.last else f'{final.first}..{final.last}'
+        print(f'{name:13s} {cycles:7d} cycles ({detail}); {responses} response words, '
+              f'CLIP_COUNT {results[-1].responses[-1]} up to DAC cycle {span}')
     return cycles, builders, results
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 45a205f..5e95215 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -403,6 +403,61 @@ def test_rejects():
           f'{run.first_read} {run.underflows}')
 
 
+def test_clip_count():
+    # every DAC cycle from 100 on clips, so a count is the number of cycles in its window
+    def every(cycle):
+        return max(0, cycle - 99)
+
+    def value(first, last=None, clears=(), before=0):
+        read = model.ClipRead(first, first if last is None else last, list(clears), before, 'read')
+        return read.resolve(every)
+
+    edges = [x for x in range(-33000, 33000) if model.clip_flag(x, 0) or model.clip_flag(0, x)]
+    check('clip flag ends', edges == list(range(-33000, -32768)) + list(range(32766, 33000)))
+    check('clip read up to its cycle', value(200) == 101)
+    check('clip clear keeps te - 3', value(200, clears=[(190, 190)], before=1) == 200 - 186)
+    check('clip clear after the read in order', value(200, clears=[(203, 203)]) == 200 - 199
+          and value(200, clears=[(204, 204)]) == 101)
+    check('clip count stops at 0xFFFF', value(70000) == 0xFFFF and value(70000, clears=[(69990, 69990)], before=1) == 14)
+    try:
+        value(200, 203)
+        check('clip window that changes the count is refused', False)
+    except model.ScenarioError:
+        pass
+    check('clip window before any clip', value(20, 60) == 0)
+    try:
+        value(200, clears=[(198, 205)])
+        check('clip clear of uncertain cycle is refused', False)
+    except model.ScenarioError:
+        pass
+
+    # the model on the block: a probe of the release, reads and a clear while every sample clips
+    case = Builder(reset_cycles=9, seed=41)
+    scenarios.read_clip_at(case, 6)
+    case.read(scenarios.ADDR_FLAGS, 1, after=case.parser_hi)
+    case.write(model.ADDR_CLIP_COUNT, [7], after=case.parser_hi)
+    case.read(scenarios.ADDR_FLAGS, 1, after=case.parser_hi)
+    starts, _ = scenarios.dc_clipping(case, case.parser_hi + 3)
+    begin = max(starts.values()) + 300
+    clipped = scenarios.clipped_by_cycle(case, begin + 200)
+    first = scenarios.read_clip_at(case, next(te for te in range(begin, begin + 20)
+                                              if scenarios.clip_read_fits(case, te)))
+    cleared = next(te for te in range(first + 10, first + 40) if scenarios.clear_fits(case, te))
+    scenarios.clear_clip_at(case, cleared)
+    after = next(te for te in range(cleared + 5, cleared + 30) if scenarios.clip_read_fits(case, te))
+    scenarios.read_clip_at(case, after)
+    eight = next(te for te in range(after + 6, after + 40) if scenarios.clip_read_fits(case, te))
+    scenarios.read_clip_at(case, eight, scenarios.ADDR_PD_COEF, 8)
+    result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
+    counts = scenarios.read_values(result, model.ADDR_CLIP_COUNT)
+    flags = scenarios.read_values(result, scenarios.ADDR_FLAGS)
+    expected = [0, sum(clipped[:first - 1]), after - cleared + 2, eight + 5 - cleared + 4]
+    check('clip flag is the two SAT rule', all(clip == (x + e > 32765 or x + e < -32768) for clip, x, e
+                                              in zip(result.clipped[model.DAC_DELAY:], result.r, result.e)))
+    check('clip count on the block', counts == expected and flags == [0, 0] and all(clipped[begin:begin + 200]),
+          f'{counts} {expected} {flags}')
+
+
 def test_vectors():
     for name in scenarios.RUNS:
         stim = os.path.join(scenarios.CASES, name + '.stim')
@@ -421,7 +476,8 @@ def test_vectors():
 
 def main():
     tests = [test_arithmetic, test_tables, test_unit_tap, test_cic_range, test_frequency_plan, test_latency,
-             test_period_numbers, test_restart, test_packets, test_reset_words, test_reset_answers, test_rejects]
+             test_period_numbers, test_restart, test_packets, test_reset_words, test_reset_answers, test_rejects,
+             test_clip_count]
     if '--quick' not in sys.argv:
         tests.append(test_vectors)
     for test in tests:
