diff --git a/design.json b/design.json
index a0b10b9..685655f 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
    "+test=predistorter,clip_workload",
    "+test=early_start,early_window",
    "+test=overflow,scqam_rules",
-   "+test=packet_cut"
+   "+test=packet_cut,clip_flag"
   ]
  },
  "spec": "doc/specification.rst",
diff --git a/model/duc_model.py b/model/duc_model.py
index a8d4876..b7b1645 100644
--- a/model/duc_model.py
+++ b/model/duc_model.py
@@ -36,6 +36,7 @@ CAPTURE_SAMPLES = 4096
 CAPTURE_RAM_SAMPLES = 2048
 CLIP_COUNT_LIMIT = 0xFFFF
 CLIP_COUNT_LAG = 4
+METAL_REVISION = 1
 
 ID_VALUE = 0x44550001
 ADDR_ID = 0x0000
@@ -64,7 +65,8 @@ FLAG_TAP_BUSY = 2
 FLAG_CAP_READ = 3
 FLAG_RATE_REFUSED = 4
 FLAG_BAD_ADDR = 5
-FLAG_NAMES = ('PKT_DROP', 'TAP_ODD', 'TAP_BUSY', 'CAP_READ', 'RATE_REFUSED', 'BAD_ADDR')
+FLAG_CLIP = 6
+FLAG_NAMES = ('PKT_DROP', 'TAP_ODD', 'TAP_BUSY', 'CAP_READ', 'RATE_REFUSED', 'BAD_ADDR', 'CLIP')
 
 SHAPER = (
     302, -50, -539, -741, -328, 598, 1426, 1375,
@@ -473,12 +475,13 @@ class CaptureRead:
 class ClipRead:
     # the word counts the clipped samples of DAC cycles up to a cycle in first..last, after the last clear in
     # effect, and a clear executed at te is in effect for the words read from te + 1 on
-    def __init__(self, first, last, clears, before, description):
+    def __init__(self, first, last, clears, before, description, limit=CLIP_COUNT_LIMIT):
         self.first = first
         self.last = last
         self.clears = clears
         self.before = before
         self.description = description
+        self.limit = limit
 
     def outcomes(self, counted):
         values = set()
@@ -495,10 +498,10 @@ class ClipRead:
                 if k + 1 < len(clears) and (k + 1 < self.before or clears[k + 1][1] <= latest):
                     continue
                 if k < 0:
-                    values.add(min(counted(last), CLIP_COUNT_LIMIT))
+                    values.add(min(counted(last), self.limit))
                     continue
                 for te in range(lo, min(hi, latest) + 1):
-                    values.add(min(counted(last) - counted(te - CLIP_COUNT_LAG), CLIP_COUNT_LIMIT))
+                    values.add(min(counted(last) - counted(te - CLIP_COUNT_LAG), self.limit))
         return values
 
     def resolve(self, counted):
@@ -509,6 +512,16 @@ class ClipRead:
         return values.pop()
 
 
+class FlagsRead:
+    # CLIP is a count of one that the clears of bit 6 reset, and the other bits are known at the read
+    def __init__(self, flags, clip):
+        self.flags = flags
+        self.clip = clip
+
+    def resolve(self, counted):
+        return self.flags | self.clip.resolve(counted) << FLAG_CLIP
+
+
 class Control:
     def __init__(self, segment, scqam_channels, reset_ready=None):
         self.segment = segment
@@ -538,6 +551,7 @@ class Control:
         self.captures = []
         self.last_capture = None
         self.clip_clears = []
+        self.clip_flag_clears = []
         self.config_fifo = deque()
         self.popped = deque()
         self.arrival = None
@@ -850,6 +864,10 @@ class Control:
                 if value >> bit & 1:
                     self.watch.access(f'flag{bit}', lo, hi, self.order, 'write', description)
             self.flags &= ~value & 0x3F
+            if value >> FLAG_CLIP & 1:
+                margin = 0 if lo == hi else WATCH_MARGIN
+                self.clip_flag_clears.append((lo - margin, hi + margin))
+                self.note(t, f'CLIP cleared at {lo}..{hi}')
         elif address == ADDR_DROP_COUNT:
             self.watch.access('drop', lo, hi, self.order, 'write', description)
             self.drop_count = 0
@@ -1125,16 +1143,18 @@ class Control:
             word_lo = lo + j
             word_hi = hi + busy_hi + wait
             busy_hi += wait
-            if address == ADDR_CLIP_COUNT:
+            if address in (ADDR_CLIP_COUNT, ADDR_FLAGS):
                 # the word read in tq counts up to DAC cycle tq - 4, exact if no tap or capture word comes first
                 if plain:
                     first = last = room + 1 + j - CLIP_COUNT_LAG
                 else:
                     first, last = word_lo - CLIP_COUNT_LAG - WATCH_MARGIN, word_hi + WATCH_MARGIN
                 description = f'read {address:#06x} accepted at {entry.ta}, word {j}'
-                self.responses.append(ClipRead(first, last, self.clip_clears, len(self.clip_clears), description))
-                self.response_fifo.append(t + j + 1)
-                continue
+                if address == ADDR_CLIP_COUNT:
+                    self.responses.append(ClipRead(first, last, self.clip_clears, len(self.clip_clears), description))
+                    self.response_fifo.append(t + j + 1)
+                    continue
+                clip = ClipRead(first, last, self.clip_flag_clears, len(self.clip_flag_clears), description, limit=1)
             if wait != PLAIN_READ_WAIT:
                 plain = False
             if self.tap_address(address) is not None:
@@ -1144,6 +1164,8 @@ class Control:
                 busy_lo = max(busy_lo, port_lo - t + 1)
             self.order = (self.step, j)
             value = self.read_register(address, t, word_lo, word_hi, f'read {address:#06x} accepted at {entry.ta}')
+            if address == ADDR_FLAGS:
+                value = FlagsRead(value, clip)
             self.responses.append(value)
             self.response_fifo.append(t + j + 1)
         return busy_lo, busy_hi + 2
@@ -1179,7 +1201,7 @@ class Control:
         if address == ADDR_ID:
             return ID_VALUE
         if address == ADDR_BUILD:
-            return self.S
+            return self.S | METAL_REVISION << 8
         if address == ADDR_FLAGS:
             for bit in range(6):
                 watch.access(f'flag{bit}', lo, hi, step, 'read', description)
@@ -1452,7 +1474,7 @@ def simulate_segment(segment, scqam_channels, dump=None, arith=Arithmetic, reset
     for value in control.responses:
         if isinstance(value, TapRead):
             value = value.value
-        if isinstance(value, ClipRead):
+        if isinstance(value, (ClipRead, FlagsRead)):
             value = value.resolve(counted)
         if isinstance(value, CaptureRead):
             if value.capture is None:
diff --git a/model/scenarios.py b/model/scenarios.py
index 7ed12f2..3116171 100644
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -1786,8 +1786,8 @@ def run_release_hold():
     for index, (reset_cycles, tag, value) in enumerate(words):
         case = release_case(reset_cycles, 1800 + index, (tag, value))
         if tag == HEADER_TAG and value >> 28 == OP_READ:
-            expected = {ADDR_ID: [model.ID_VALUE], model.ADDR_BUILD: [case.S], ADDR_FLAGS: [0, 0],
-                        ADDR_DROP_COUNT: [0, 0]}
+            expected = {ADDR_ID: [model.ID_VALUE], model.ADDR_BUILD: [case.S | model.METAL_REVISION << 8],
+                        ADDR_FLAGS: [0, 0], ADDR_DROP_COUNT: [0, 0]}
         elif tag == HEADER_TAG:
             case.read(fcw8, 2, after=case.parser_hi)
             expected = {fcw8: [0x2468ACE0], gain8: [0xACE1], ADDR_FLAGS: [0], ADDR_DROP_COUNT: [0]}
@@ -2113,6 +2113,7 @@ def read_values_all(result, register):
 # clip count
 
 CLIP_DC_WORD = 0x00001FFF
+CLIP_TRAFFIC_MHZ = {0: 31.0, 1: 77.5, 8: 142.0, 9: 181.0}
 
 
 def clip_reads(result):
@@ -2206,9 +2207,8 @@ def random_clipping(case, channels, after, gain, coefficients, ofdma_spread=3500
     for ch in channels:
         if not is_ofdma(ch):
             t = case.load_taps(ch, workload_taps(rng), t)
-    frequencies = {0: 31.0, 1: 77.5, 8: 142.0, 9: 181.0}
     for ch in channels:
-        ta, _ = case.frame_setting(ch, fcw_for(frequencies[ch]), gain, after=t)
+        ta, _ = case.frame_setting(ch, fcw_for(CLIP_TRAFFIC_MHZ[ch]), gain, after=t)
         t = ta + 6
     case.write(ADDR_PD_COEF, coefficients, after=t)
     ta, _ = case.pd_apply(case.last_config + 6)
@@ -2518,6 +2518,373 @@ def run_clip_reset():
     return builders
 
 
+# clip flag
+
+CLIP = 1 << model.FLAG_CLIP
+UNMAPPED = 0x0005
+CLIP_FLAG_RESETS = [(1, 'early'), (1, 'late'), (2, 'mid'), (3, 'early'), (3, 'late'), (8, 'mid')]
+
+
+def flags_read_fits(case, te):
+    # the header also keeps off the cycles of data words that are placed later
+    return clip_read_fits(case, te) and not case.maybe_due(te - 3)
+
+
+def word_read_in(case, address, tq, before=(0, 1)):
+    # the word alone, or at the end of a longer read when the header cycle of the shorter one is taken
+    for k in before:
+        te = tq - 2 - k
+        if flags_read_fits(case, te):
+            case.send(OP_READ, address - k, length=k + 1, header_at=te - 3)
+            return address - k
+    raise BuildError(f'no read of {address:#06x} in cycle {tq}')
+
+
+def flags_read_in(case, tq):
+    return word_read_in(case, ADDR_FLAGS, tq)
+
+
+def packet_read(case, after, address=ADDR_FLAGS, length=1):
+    # executed three cycles after its header with the parser idle, so that every word is read in a known cycle
+    te = max(after, case.parser_hi + 1)
+    while not flags_read_fits(case, te):
+        te += 1
+    case.send(OP_READ, address, length=length, header_at=te - 3)
+    return te + 1 + length
+
+
+def flags_read(case, after):
+    return packet_read(case, after)
+
+
+def queued_flags(case, address, length, after):
+    # the FLAGS header arrives while the parser still waits on the tap port or the capture memory, so its
+    # word is read in a range of cycles
+    header = case.read(address, length, after=after)
+    return case.read(ADDR_FLAGS, 1, after=header)
+
+
+def count_clear(case, after):
+    te = max(after, case.parser_hi + 1)
+    while not clear_fits(case, te):
+        te += 1
+    return clear_clip_at(case, te)
+
+
+def flags_clear_at(case, te, value=CLIP):
+    if not clear_fits(case, te):
+        raise BuildError(f'no FLAGS write executed at {te}')
+    case.setting(ADDR_FLAGS, [value], te - 3)
+    return te
+
+
+def flags_clear(case, after, value=CLIP):
+    te = max(after, case.parser_hi + 1)
+    while not clear_fits(case, te):
+        te += 1
+    return flags_clear_at(case, te, value)
+
+
+def bad_address(case, after):
+    case.read(UNMAPPED, 1, after=after)
+    return case.parser_hi
+
+
+def flags_exact(label, queued=()):
+    # FLAGS words queued behind a tap or capture read are left out
+    def check(result):
+        reads = []
+        index = 0
+        for _, header, first, length in result.control.reads:
+            for j in range(length):
+                value = result.control.responses[index + j]
+                if isinstance(value, model.FlagsRead) and header not in queued:
+                    reads.append(value.clip)
+            index += length
+        inexact = [read.description for read in reads if read.first != read.last]
+        if inexact:
+            print(f'{label}: FLAGS words not exact: {inexact}', file=sys.stderr)
+        return not inexact
+
+    return (label, check)
+
+
+def dc_traffic(case, after):
+    # both OFDMA channels at a constant full-scale sample; the composite stays under the top until the square
+    # coefficients apply
+    for ch in model.OFDMA_CHANNELS:
+        ta, _ = case.frame_setting(ch, gain=0xFFFF, after=after)
+        after = ta + 6
+    starts, t = start_channels(case, model.OFDMA_CHANNELS, after)
+    for ch in model.OFDMA_CHANNELS:
+        case.plans[ch][-1]['data'] = lambda n: CLIP_DC_WORD
+    return max(starts.values()) + 300
+
+
+def burst_edge(case, after, coefficient):
+    # the set applies to samples that enter the predistorter at Tb, which the DAC port holds from Tb + 12
+    case.write(ADDR_PD_COEF, [coefficient] * 3, after=after)
+    _, boundary = case.pd_apply(case.last_config + 6)
+    return boundary + model.DAC_DELAY - model.PD_INPUT_DELAY
+
+
+def clipping_in(bursts, first):
+    # every sample of the bursts clips, and none outside them, up to the burst that runs into the reset
+    def check(result):
+        return all(result.clipped[d] == (d >= first or any(lo <= d <= hi for lo, hi in bursts))
+                   for d in range(len(result.clipped)))
+
+    return check
+
+
+def lone_clip(clipped, cycle, first, last):
+    return clipped[cycle] and sum(clipped[first:last + 1]) == 1
+
+
+def lone_reads(case, clipped, first, last, read, per_offset=2):
+    # a clip of DAC cycle tq - 4 reaches FLAGS in tq, one of tq - 3 does not, each after a clear of CLIP
+    wanted = {3: per_offset, 4: per_offset}
+    tq = first
+    while tq < last and any(wanted.values()):
+        for k, left in wanted.items():
+            if not left or not lone_clip(clipped, tq - k, tq - 12, tq):
+                continue
+            clear = next((te for te in range(tq - 9, tq - 6) if clear_fits(case, te)), None)
+            if clear is None or (tq - 5 in case.words and tq - 6 in case.words):
+                continue
+            flags_clear_at(case, clear)
+            read(tq=tq, value=CLIP if k == 4 else 0)
+            wanted[k] -= 1
+            tq += 12
+            break
+        tq += 1
+    if any(wanted.values()):
+        raise BuildError(f'no lone clip for FLAGS reads at tq - {[k for k, v in wanted.items() if v]}')
+    return tq
+
+
+def lone_clears(case, clipped, first, last, read, per_offset=2):
+    # a clip of DAC cycle te - 3 sets CLIP again after a clear executed at te, one of te - 4 is cleared
+    wanted = {3: per_offset, 4: per_offset}
+    te = first
+    while te < last and any(wanted.values()):
+        for k, left in wanted.items():
+            if not left or not lone_clip(clipped, te - k, te - 10, te + 12) or not clear_fits(case, te):
+                continue
+            flags_clear_at(case, te, CLIP if wanted[k] % 2 else 0xFFFFFFFF)
+            tq = read(after=te + 4, value=CLIP if k == 3 else 0)
+            if any(clipped[te + 1:tq + 1]):
+                raise BuildError(f'clip between the clear at {te} and the read in {tq}')
+            wanted[k] -= 1
+            te = tq + 12
+            break
+        te += 1
+    if any(wanted.values()):
+        raise BuildError(f'no lone clip for FLAGS clears at te - {[k for k, v in wanted.items() if v]}')
+    return te
+
+
+def run_clip_flag():
+    builders = []
+    words = {}
+    queued = []
+    build = SCQAM_CHANNELS | model.METAL_REVISION << 8
+    cap_read = 1 << model.FLAG_CAP_READ
+    taps = {0: (3594, -6), 1: (2570, -1526)}
+
+    def record(address, *values):
+        for offset, value in enumerate(values):
+            words.setdefault(address + offset, []).append(value)
+
+    def read(tq=None, after=None, value=None):
+        if tq is None:
+            tq = flags_read(case, after)
+        elif flags_read_in(case, tq) == model.ADDR_BUILD:
+            record(model.ADDR_BUILD, build)
+        record(ADDR_FLAGS, value)
+        return tq
+
+    def read_whole(after, address, *values):
+        tq = packet_read(case, after, address, len(values))
+        record(address, *values)
+        return tq
+
+    def expect(label):
+        expect_reads(case, label, dict(words))
+        case.checks.append(flags_exact(f'{label}, FLAGS words exact', list(queued)))
+        words.clear()
+        queued.clear()
+
+    # segment 0: bursts in which every sample clips, started and ended by predistorter applies, with the
+    # other flags set around them
+    case = Builder(reset_cycles=10, seed=1901)
+    bursts = []
+    case.read(model.ADDR_BUILD, 2, after=3)
+    record(model.ADDR_BUILD, build, 0)
+    begin = dc_traffic(case, case.parser_hi + 3)
+    t = bad_address(case, begin)
+    case.stray([0x0BAD0BAD], t + 3)
+    t = read(after=case.last_config + 12, value=0x21)
+
+    # a read in the cycle before the first clip arrives finds CLIP clear
+    first = burst_edge(case, t + 6, 0x1FFFF)
+    t = read(tq=first + 3, value=0x21)
+    t = read(after=t + 4, value=0x61)
+    t = flags_clear(case, t + 3)
+    t = read(after=t + 4, value=0x61)
+    t = flags_clear(case, t + 3, 0x3F)
+    t = read(after=t + 4, value=CLIP)
+
+    # the last clip, of DAC cycle d, is cleared by a write executed at d + 4
+    last = burst_edge(case, t + 6, 0)
+    bursts.append((first, last - 1))
+    flags_clear_at(case, last + 3)
+    t = read(after=last + 10, value=0)
+
+    first = burst_edge(case, t + 6, 0x1FFFF)
+    t = read(tq=first + 4, value=CLIP)
+    last = burst_edge(case, t + 6, 0)
+    bursts.append((first, last - 1))
+
+    # writes of bits 0 to 5 leave CLIP set, and a write of CLIP alone leaves them set
+    t = bad_address(case, last + 6)
+    t = read(after=t + 4, value=0x60)
+    t = flags_clear(case, t + 3, 0x3F)
+    t = read(after=t + 4, value=CLIP)
+    t = bad_address(case, t + 4)
+    case.stray([0x0BAD0BAD], t + 3)
+    t = read(after=case.last_config + 12, value=0x61)
+    t = read_whole(t + 4, ADDR_ID, model.ID_VALUE, build, 0x61, 2)
+    t = flags_clear(case, t + 3)
+    t = read(after=t + 4, value=0x21)
+    t = flags_clear(case, t + 3, 0xFFFFFFFF)
+    t = read(after=t + 4, value=0)
+
+    # TAP_ODD from a lone even tap and a third drop, read at once and again behind a tap read
+    case.send(OP_WRITE, ADDR_TAP + 2, [tap_word(taps[0])], after=t + 3)
+    case.stray([0x0BAD0BAD], case.last_config + 3)
+    t = read_whole(case.last_config + 12, model.ADDR_BUILD, build, 0x03, 3)
+    case.write_taps(taps, t + 3)
+    queued.append(queued_flags(case, ADDR_TAP, 2, max(case.parser_hi, case.tap_port_hi)))
+    record(ADDR_FLAGS, 0x03)
+    t = flags_clear(case, case.parser_hi + 3, 0x03)
+    t = read(after=t + 4, value=0)
+
+    # the third burst runs into the reset
+    first = burst_edge(case, t + 6, 0x1FFFF)
+    t = read(tq=first + 3, value=0)
+    t = read(after=t + 4, value=CLIP)
+    t = flags_clear(case, t + 3)
+    t = read(after=t + 4, value=CLIP)
+
+    # staged coefficients that are never applied, read back with BUILD
+    case.write(ADDR_PD_COEF + 4, [0x0000A, 0x3FEFE], after=t + 3)
+    t = read_whole(case.parser_hi + 3, ADDR_PD_COEF, 0x1FFFF, 0x1FFFF, 0x1FFFF, 0, 0x0000A, 0xFFFFFEFE, 0)
+    t = read_whole(t + 3, model.ADDR_BUILD, build)
+    clipped_by_cycle(case, t + 60)
+    case.checks.append(('bursts', clipping_in(bursts, first)))
+    expect('FLAGS around the bursts')
+    builders.append(case)
+
+    # segments 1 to 6: resets of 1 to 8 cycles asserted while every sample clips, then CLIP read from count 0,
+    # set, cleared after a burst and set again up to the next reset. CLIP_COUNT is cleared between the bursts
+    # and read when it holds 2 or 3
+    for index, (reset_cycles, release) in enumerate(CLIP_FLAG_RESETS, 1):
+        case = Builder(reset_cycles=reset_cycles, seed=1901 + index)
+        case.release = release
+        read(tq=5, value=0)
+        begin = dc_traffic(case, case.parser_hi + 3)
+        first = burst_edge(case, begin, 0x1FFFF)
+        t = read(tq=first + 3 + index % 2, value=CLIP if index % 2 else 0)
+        t = read(after=t + 4, value=CLIP)
+        last = burst_edge(case, t + 6, 0)
+        flags_clear_at(case, last + 3)
+        t = read(after=last + 10, value=0)
+        t = count_clear(case, t + 3)
+        first_again = burst_edge(case, t + 6, 0x1FFFF)
+        count = 2 + index % 2
+        word_read_in(case, ADDR_CLIP_COUNT, first_again + 3 + count, before=(0, 1, 2))
+        record(ADDR_CLIP_COUNT, count)
+        t = read(after=first_again + 8, value=CLIP)
+        t = read_whole(t + 3, model.ADDR_BUILD, build)
+        clipped_by_cycle(case, t + 60)
+        case.checks.append(('bursts', clipping_in([(first, last - 1)], first_again)))
+        expect(f'FLAGS after a reset of {reset_cycles} cycles, release {release}')
+        builders.append(case)
+
+    # segment 7: stopped SC-QAM channels with rate code 1 read whole, then CLIP behind tap and capture reads
+    # and around bursts after CLIP_COUNT has stopped at 0xFFFF
+    case = Builder(reset_cycles=9, seed=1908)
+    read(tq=5, value=0)
+    t = case.parser_hi + 3
+    settings = ((0, 0x12345672, 0x3CFE), (1, 0x0ACE0E0A, 0x7A02))
+    for ch, fcw, gain in settings:
+        ta, _ = case.frame_setting(ch, fcw, gain, after=t)
+        ta = case.find_ta(ta + 6, lambda ta: True)
+        case.setting(channel_address(ch, REG_CTRL), [1 << 1], ta)
+        t = ta + 6
+    t = read_whole(case.parser_hi + 3, ADDR_ID, model.ID_VALUE, build)
+    for ch, fcw, gain in settings:
+        t = read_whole(t + 3, channel_address(ch, REG_CTRL), 1 << 1, fcw, gain, 0)
+        t = read_whole(t + 3, model.ADDR_BUILD, build)
+
+    begin = dc_traffic(case, case.parser_hi + 3)
+    first = burst_edge(case, begin, 0x1FFFF)
+    case.write_taps(taps, first + 20)
+    queued.append(queued_flags(case, ADDR_TAP, 2, max(case.parser_hi, case.tap_port_hi)))
+    record(ADDR_FLAGS, CLIP)
+    _, arm_cycle, end = case.arm(0, case.parser_hi + 3)
+    case.read(ADDR_CAP_DAC, 1, after=arm_cycle + 20)
+    t = read(after=case.parser_hi + 6, value=CLIP | cap_read)
+    t = flags_clear(case, t + 3, cap_read)
+    t = read(after=t + 4, value=CLIP)
+    queued.append(queued_flags(case, ADDR_CAP_DAC, 2, end + 40))
+    record(ADDR_FLAGS, CLIP)
+
+    # CLIP_COUNT has stopped, and CLIP is still set again by every sample after a clear
+    t = read_whole(first + 0x10000 + 60, ADDR_CLIP_COUNT, 0xFFFF)
+    t = read_whole(t + 3, model.ADDR_BUILD, build, CLIP)
+    t = flags_clear(case, t + 3)
+    t = read(after=t + 4, value=CLIP)
+    last = burst_edge(case, t + 6, 0)
+    flags_clear_at(case, last + 3)
+    t = read(after=last + 10, value=0)
+    t = read_whole(t + 3, ADDR_CLIP_COUNT, 0xFFFF)
+    queued.append(queued_flags(case, ADDR_TAP, 2, max(case.parser_hi, case.tap_port_hi) + 3))
+    record(ADDR_FLAGS, 0)
+    first_again = burst_edge(case, case.parser_hi + 6, 0x1FFFF)
+    t = read(tq=first_again + 3, value=0)
+    t = read(after=t + 4, value=CLIP)
+    last_again = burst_edge(case, t + 6, 0)
+    flags_clear_at(case, last_again + 3)
+    t = read(after=last_again + 10, value=0)
+    first_last = burst_edge(case, t + 6, 0x1FFFF)
+    t = read(tq=first_last + 4, value=CLIP)
+    t = read_whole(t + 3, ADDR_CLIP_COUNT, 0xFFFF)
+    clipped_by_cycle(case, t + 60)
+    case.checks.append(('bursts', clipping_in([(first, last - 1), (first_again, last_again - 1)], first_last)))
+    expect('FLAGS with CLIP_COUNT at 0xFFFF')
+    builders.append(case)
+
+    # segment 8: random traffic with lone clips, each read or cleared in the cycle in which it arrives and in
+    # the cycle before or after, with ID and the running SC-QAM channels read whole
+    case = Builder(reset_cycles=9, seed=1911)
+    read(tq=5, value=0)
+    starts, t = random_clipping(case, channel_ids(case.S), case.parser_hi + 3, 0xA000,
+                                [0, 0, 0, 0x1FFFF, 0x1FFFF, 0x1FFFF])
+    t = read_whole(t + 3, ADDR_ID, model.ID_VALUE, build)
+    for ch in range(case.S):
+        t = read_whole(t + 3, channel_address(ch, REG_CTRL), 1, fcw_for(CLIP_TRAFFIC_MHZ[ch]), 0xA000, 0)
+        t = read_whole(t + 3, model.ADDR_BUILD, build)
+    begin = settled(starts)
+    clipped = clipped_by_cycle(case, begin + 1600)
+    t = lone_reads(case, clipped, begin, begin + 1500, read)
+    lone_clears(case, clipped, t + 20, begin + 1500, read)
+    expect('FLAGS at lone clips')
+    builders.append(case)
+    return builders
+
+
 RUNS = {
     'workload': run_workload,
     'latency': run_latency,
@@ -2545,6 +2912,7 @@ RUNS = {
     'clip_meet': run_clip_meet,
     'clip_saturate': run_clip_saturate,
     'clip_reset': run_clip_reset,
+    'clip_flag': run_clip_flag,
 }
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 5e95215..fc0bcae 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -312,7 +312,7 @@ def test_reset_answers():
     case.ready = [(0, 0)]
     case.read(scenarios.ADDR_ID, 4, after=3)
     case.finish(case.parser_hi + 10)
-    words = [model.ID_VALUE, scenarios.SCQAM_CHANNELS, 0, 0]
+    words = [model.ID_VALUE, scenarios.SCQAM_CHANNELS | model.METAL_REVISION << 8, 0, 0]
     for ready_edge, taken in ((0, 4), (1, 3), (2, 2), (3, 1), (4, 0), (-1, 0)):
         result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS, reset_ready=ready_edge)
         check(f'answers taken with rsp_ready from edge {ready_edge}',
@@ -458,6 +458,67 @@ def test_clip_count():
           f'{counts} {expected} {flags}')
 
 
+def test_clip_flag():
+    # DAC cycles 100 and 150 clip, and the read of FLAGS finds BAD_ADDR set
+    def lone(cycle):
+        return (cycle >= 100) + (cycle >= 150)
+
+    def flags(first, clears=(), before=0):
+        clip = model.ClipRead(first, first, list(clears), before, 'read', limit=1)
+        return model.FlagsRead(1 << model.FLAG_BAD_ADDR, clip).resolve(lone)
+
+    check('CLIP from tq - 4 on', flags(99) == 0x20 and flags(100) == 0x60 and flags(200) == 0x60)
+    check('CLIP set again by te - 3 after a clear at te', flags(140, clears=[(103, 103)], before=1) == 0x60
+          and flags(140, clears=[(104, 104)], before=1) == 0x20)
+    check('CLIP after a clear and a later clip', flags(160, clears=[(104, 104)], before=1) == 0x60)
+
+    # the model on the block: the metal revision, and CLIP across a clear of the other flags
+    case = Builder(reset_cycles=9, seed=43)
+    case.read(model.ADDR_BUILD, 1, after=3)
+    starts, _ = scenarios.dc_clipping(case, case.parser_hi + 3)
+    begin = max(starts.values()) + 300
+    scenarios.clipped_by_cycle(case, begin + 200)
+    te = scenarios.flags_read(case, begin + 20) - 2
+    scenarios.flags_clear(case, te + 4, 0x3F)
+    scenarios.flags_read(case, case.parser_hi + 6)
+    result = model.simulate_segment(case.segment(0), scenarios.SCQAM_CHANNELS)
+    found = (scenarios.read_values(result, model.ADDR_BUILD), scenarios.read_values(result, scenarios.ADDR_FLAGS))
+    check('BUILD and CLIP on the block', found == ([0x100 | scenarios.SCQAM_CHANNELS], [0x40, 0x40]), f'{found}')
+
+
+def test_revision_reads():
+    # words of clip_flag with bit 1 set and bit 8 clear, which a revision bit taken from bit 1 would change
+    stim = os.path.join(scenarios.CASES, 'clip_flag.stim')
+    if not os.path.exists(stim):
+        check('vectors clip_flag present', False)
+        return
+    _, results = model.simulate_file(stim)
+
+    def register(address):
+        if model.ADDR_PD_COEF <= address < model.ADDR_PD_COEF + 6:
+            return 'PD_COEF'
+        if scenarios.ADDR_CHANNEL <= address < scenarios.ADDR_CHANNEL + 16 * scenarios.SCQAM_CHANNELS:
+            return 'SC-QAM channel'
+        return {model.ADDR_ID: 'ID', model.ADDR_BUILD: 'BUILD', model.ADDR_FLAGS: 'FLAGS',
+                model.ADDR_DROP_COUNT: 'DROP_COUNT', model.ADDR_CLIP_COUNT: 'CLIP_COUNT'}.get(address)
+
+    read = set()
+    telling = set()
+    for result in results:
+        index = 0
+        for _, _, first, length in result.control.reads:
+            for j in range(min(length, len(result.responses) - index)):
+                value = result.responses[index + j]
+                read.add(register(first + j))
+                if isinstance(value, int) and value >> 1 & 1 and not value >> 8 & 1:
+                    telling.add(register(first + j))
+            index += length
+    check('clip_flag reads ID and BUILD', {'ID', 'BUILD'} <= read, f'{sorted(filter(None, read))}')
+    wanted = {'FLAGS', 'DROP_COUNT', 'CLIP_COUNT', 'PD_COEF', 'SC-QAM channel'}
+    check('clip_flag words with bit 1 set and bit 8 clear', wanted <= telling,
+          f'missing {sorted(wanted - telling)}')
+
+
 def test_vectors():
     for name in scenarios.RUNS:
         stim = os.path.join(scenarios.CASES, name + '.stim')
@@ -477,9 +538,9 @@ def test_vectors():
 def main():
     tests = [test_arithmetic, test_tables, test_unit_tap, test_cic_range, test_frequency_plan, test_latency,
              test_period_numbers, test_restart, test_packets, test_reset_words, test_reset_answers, test_rejects,
-             test_clip_count]
+             test_clip_count, test_clip_flag]
     if '--quick' not in sys.argv:
-        tests.append(test_vectors)
+        tests += [test_revision_reads, test_vectors]
     for test in tests:
         before = len(failures)
         test()
