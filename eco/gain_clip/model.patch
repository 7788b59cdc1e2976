diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py	2026-12-22 04:31:50.039473020 +0000
+++ b/model/check_model.py	2026-12-22 04:34:22.258462964 +0000
@@ -107,13 +107,39 @@
     check(model.apply_gain((100, -100), 512) == (100, -100), "unity gain")
 
 
-def check_clipping():
-    print("check: clipping at the output rounding")
-    limit = 32767 * 8192
-    check(not model.filter_clips([(1, (limit + 4095, -limit - 12287))]), "clip below the rounding threshold")
-    check(model.filter_clips([(1, (limit + 4096, 0))]), "positive I clip")
-    check(model.filter_clips([(1, (0, -limit - 12288))]), "negative Q clip")
-    check(model.filter_clips([(8192, (40000, -40000))]), "I and Q clip together")
+def check_gain_clipping(trials=20000):
+    print(f"check: clipping at the gain stage, {trials} random bins")
+    check(not model.gain_clips((1027, 0), 1020), "I of 1027 at weight 1020 clips")
+    check(model.gain_clips((1028, 0), 1020), "I of 1028 at weight 1020 does not clip")
+    check(not model.gain_clips((0, -1028), 1020), "Q of -1028 at weight 1020 clips")
+    check(model.gain_clips((0, -1029), 1020), "Q of -1029 at weight 1020 does not clip")
+    check(model.gain_clips((1040, 0), 1008), "tie at 2047.5 does not round up to a clip")
+    check(not model.gain_clips((-1040, 0), 1008), "tie at -2047.5 clips")
+    check(model.gain_clips((0, -1088), 964), "tie at -2048.5 does not round down to a clip")
+    check(model.gain_clips((2047, -2048), 1020), "I and Q clipping together")
+    check(not model.gain_clips((2047, -2048), 0), "a muted bin clips")
+
+    # Weights up to unity never clip, and the largest inputs bound the rest
+    for gain_weight in range(513):
+        check(not model.gain_clips((2047, -2048), gain_weight), f"full scale clips at weight {gain_weight}")
+
+    # Compare with the saturation of the gain and with the split product of the gain stage
+    generator = random.Random(17)
+    for _ in range(trials):
+        value = generator.randint(-2048, 2047)
+        gain_weight = generator.randint(0, 1020)
+        rounded = model.round_shift(value * gain_weight, 9)
+        clipped = model.gain_clips((value, 0), gain_weight)
+        check(clipped == (model.apply_gain((value, 0), gain_weight)[0] != rounded),
+              f"clip flag of {value} at weight {gain_weight} disagrees with the saturation")
+        low = value * (gain_weight & 31)
+        high = value * (gain_weight >> 5)
+        split = (low + (high << 5) + 255 + (value >= 0)) >> 9
+        check(split == rounded, f"split product of {value} at weight {gain_weight} rounds to {split}, not {rounded}")
+
+
+def check_output_bound():
+    print("check: output rounding bound")
 
     # Bound the filter output from full-scale bins, one bin at a time, with one LSB a bin for rounding
     responses = []
@@ -127,7 +153,7 @@
     branch = max(sum(abs(model.PROTOTYPE[64 * age + sample]) for age in range(tables.TAPS)) for sample in range(64))
     peak = math.ceil(ifft_peak * branch / 8192) + 1
     print(f"  largest filter output magnitude {peak}, inverse FFT {math.ceil(ifft_peak)}")
-    check(peak <= 32767, f"the output rounding can clip (bound {peak}), so SATURATED needs a case that clips")
+    check(peak <= 32767, f"the output rounding can clip (bound {peak})")
 
 
 def main():
@@ -145,7 +171,8 @@
     check_ifft(arguments.trials)
     check_secded()
     check_gain()
-    check_clipping()
+    check_gain_clipping()
+    check_output_bound()
 
     if failures:
         print(f"check_model: FAIL ({len(failures)} checks)")
diff -ruN a/model/gannet_sfb_model.py b/model/gannet_sfb_model.py
--- a/model/gannet_sfb_model.py	2026-12-22 04:31:50.039654660 +0000
+++ b/model/gannet_sfb_model.py	2026-12-22 04:34:07.666421088 +0000
@@ -12,10 +12,10 @@
 
 # Advance offsets of the pipeline steps from a frame's position 0
 PLAN_READ_OFFSET = 66
+GAIN_OUTPUT_OFFSET = 69
 FRAME_READ_END = 135
 LINE_WRITE_OFFSET = 143
 LINE_READ_OFFSET = 210
-OUTPUT_REGISTER_OFFSET = 213
 LATENCY = 216
 
 COUNTERS = {
@@ -198,6 +198,11 @@
             saturate(round_shift(imaginary * gain_weight, 9), 12))
 
 
+def gain_clips(sample, gain_weight):
+    real, imaginary = sample
+    return not (fits(round_shift(real * gain_weight, 9), 12) and fits(round_shift(imaginary * gain_weight, 9), 12))
+
+
 # Polyphase filter
 
 PROTOTYPE = tables.prototype(TAPS)
@@ -210,12 +215,6 @@
     return (saturate(round_shift(real, 13), 16), saturate(round_shift(imaginary, 13), 16))
 
 
-def filter_clips(taps):
-    real = round_shift(sum(coefficient * value[0] for coefficient, value in taps), 13)
-    imaginary = round_shift(sum(coefficient * value[1] for coefficient, value in taps), 13)
-    return not (fits(real, 16) and fits(imaginary, 16))
-
-
 def pack_output(sample):
     return (sample[0] & 0xFFFF) << 16 | (sample[1] & 0xFFFF)
 
@@ -245,6 +244,7 @@
     switched: bool
     flagged: bool
     samples: list = None
+    clipped: list = None
 
 
 @dataclasses.dataclass
@@ -320,7 +320,7 @@
         if name == "PARITY":
             events = self.parity_reads(time)
         elif name == "SATURATED":
-            events = self.clipped_samples(time)
+            events = self.clipped_bins(time)
         else:
             events = self.counters[name]
         total = sum(1 for stamp in events if self.cleared[name] < stamp <= time)
@@ -415,6 +415,7 @@
         old_words = self.read_dwell(frame.old_dwell, frame.start) if 1 <= frame.step <= 3 else None
 
         bins = []
+        clipped = []
         for word in range(16):
             new_data, new_state = new_words[word]
             new_entries = plan_entries(new_data)
@@ -435,8 +436,11 @@
                 sample = self.buffer[frame.slot][source]
                 if sample is None:
                     raise ModelError(f"frame {frame.index} reads subchannel {source} never written")
+                if gain_clips(sample, gain_weight):
+                    clipped.append(len(bins))
                 bins.append(apply_gain(sample, gain_weight))
         frame.samples = ifft(bins)
+        frame.clipped = clipped
 
     def read_dwell(self, dwell, start):
         words = []
@@ -608,22 +612,18 @@
                 samples.append(pack_output(filter_sample(self.filter_taps(segment, frame, sample))))
         return samples
 
-    def clipped_samples(self, time):
-        # A sample counts as it enters the output register, so the one left there by the last advance
-        # counts although it is not delivered
+    def clipped_bins(self, time):
+        # A bin counts once as it enters the gain stage's output register, whether I, Q or both clip. The bin
+        # that the last advance loads counts although it goes no further.
         stamps = []
-        segment = self.segment
-        if segment.start is None:
-            return stamps
-        for frame in segment.frames:
-            if frame.samples is None:
+        for frame in self.segment.frames:
+            if frame.clipped is None:
                 break
-            for sample in range(FRAME):
-                stamp = frame.start + OUTPUT_REGISTER_OFFSET + sample
+            for bin_index in frame.clipped:
+                stamp = frame.start + GAIN_OUTPUT_OFFSET + bin_index
                 if stamp > time:
                     return stamps
-                if filter_clips(self.filter_taps(segment, frame, sample)):
-                    stamps.append(stamp)
+                stamps.append(stamp)
         return stamps
 
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 04:31:50.040142069 +0000
+++ b/model/make_cases.py	2026-12-22 04:38:01.270045930 +0000
@@ -806,34 +806,38 @@
     return case
 
 
-def peak_frames(case, gain_weight, targets):
-    """Frames of full-scale bins, each set to drive one output sample to its largest I or Q"""
-
-    # Response of every output sample to each bin's I and Q
-    responses = []
-    for index in range(64):
-        pair = []
-        for value in ((2047, 0), (0, 2047)):
-            bins = [(0, 0)] * 64
-            bins[index] = value
-            pair.append(model.ifft(bins))
-        responses.append(pair)
-
-    # Three frames in a row of each aim, so that every tap of the target sample has one sign
-    low, high = -2048 * 512 // gain_weight, 2047 * 512 // gain_weight
-    for target in targets:
-        for part in (0, 1):
-            for sign in (1, -1):
-                values = []
-                for index in range(64):
-                    real, imaginary = (response[target][part] * sign for response in responses[index])
-                    values.append((high if real >= 0 else low, high if imaginary >= 0 else low))
-                for _ in range(3):
-                    case.frames.append(len(case.words))
-                    order = list(range(64))
-                    case.random.shuffle(order)
-                    for position, subchannel in enumerate(order):
-                        case.words.append(model.pack_input(position == 0, False, subchannel, *values[subchannel]))
+def plan_clipping(generator):
+    """Gains that clip full-scale inputs (255 and 200), unity gains that never clip, and muted bins"""
+    sources = list(range(64))
+    generator.shuffle(sources)
+    gains = [255] * 32 + [128] * 16 + [0] * 8 + [200] * 8
+    return list(zip(sources, gains))
+
+
+def large_frames(case, count):
+    """Frames in which each subchannel has a large I, a large Q, both or neither"""
+
+    def value(large):
+        if not large:
+            return case.random.randint(-1000, 1000)
+        if case.random.random() < 0.5:
+            return -case.random.randint(1100, 2048)
+        return case.random.randint(1100, 2047)
+
+    for _ in range(count):
+        order = list(range(64))
+        case.random.shuffle(order)
+        case.frames.append(len(case.words))
+        for position, subchannel in enumerate(order):
+            kind = case.random.randrange(4)
+            real, imaginary = value(kind & 1), value(kind & 2)
+            case.words.append(model.pack_input(position == 0, False, subchannel, real, imaginary))
+
+
+def quiet_frames(case, count):
+    # Inputs up to 1000 stay below full scale at every gain
+    for _ in range(count):
+        case.frame(shuffle=True, amplitude=1000)
 
 
 def case_saturated():
@@ -846,46 +850,64 @@
 
 
 def saturated_with_filler(filler):
-    case = Case("saturated", 1010, "Filter output driven to its peak, SATURATED across a reset")
+    case = Case("saturated", 1010, "Gain-stage clipping counted in SATURATED, across a sample reset")
 
     # Other counters run beside it: a corrected word in every frame, a stray marker, a merged strobe
     # and a refused plan write
-    plan = plan_identity(128)
+    plan = plan_clipping(case.random)
     case.inject(None, 1 << 7)
     case.write_dwell(None, 0, plan, commit=False, words=[3])
     case.inject(None, 0)
     case.write_dwell(None, 0, plan, words=[word for word in range(16) if word != 3])
     case.filler(12)
-    peak_frames(case, 512, range(0, 64, 16))
-    case.words[case.frames[4] + 20] |= 1 << 31
-    case.strobe(case.frames[3])
-    case.strobe(case.frames[3] + 10)
+    large_frames(case, 4)
+    case.words[case.frames[2] + 20] |= 1 << 31
+    case.strobe(case.frames[1])
+    case.strobe(case.frames[1] + 10)
     case.packet(case.frames[2], model.PLAN_WRITE, 0x02, model.plan_data(plan[8:12]))
 
-    # Read, clear and read again in traffic
-    trigger = case.frames[8]
-    for command in (model.REGISTER_READ, model.REGISTER_WRITE, model.REGISTER_READ, model.NOOP):
-        case.packet(trigger, command, 0x19, require=True)
-        trigger += SPACING
-
-    # Reset in mid-frame, and the first read that the ring can issue after it. Packets for other slices
-    # fill the 70 ring cycles of the reset. Dwell 0 is written again before the next marker.
-    reset_word = len(case.words) - 34
+    # Read and clear after the clipped bins have passed, then count three more frames. The reads fall among
+    # frames that do not clip, so their values do not depend on ring timing.
+    quiet_frames(case, 12)
+    trigger = case.frames[6] + 32
+    case.packet(trigger, model.REGISTER_READ, 0x19, require=True)
+    case.packet(trigger + SPACING, model.REGISTER_WRITE, 0x19, require=True)
+    large_frames(case, 3)
+    quiet_frames(case, 8)
+    trigger = case.frames[-7] + 32
+    case.packet(trigger, model.REGISTER_READ, 0x19, require=True)
+    case.packet(trigger + SPACING, model.NOOP, require=True)
+
+    # Reset in mid-frame while the gain stage holds clipped bins, and the first read that the ring can issue
+    # after it. Packets for other slices fill the 70 ring cycles of the reset. The read finds 0 although words
+    # advance the unreset stages of the gain stage before it.
+    large_frames(case, 3)
+    reset_word = case.frames[-1] + 20
     case.reset_sample(reset_word, 70)
     for _ in range(3):
         case.spacer(reset_word + 1)
     case.packet(reset_word + 1, model.REGISTER_READ, 0x19, require=True)
     case.packet(reset_word + 1, model.NOOP, require=True)
+
+    # Write dwell 0 again, with a corrected word, before the next marker. Clipped frames follow, one with a
+    # stray marker.
     rewrite = len(case.events)
-    case.write_dwell(reset_word + 1, 0, plan_identity(255))
+    plan = plan_clipping(case.random)
+    case.inject(reset_word + 1, 1 << 7)
+    case.write_dwell(reset_word + 1, 0, plan, commit=False, words=[3])
+    case.inject(reset_word + 1, 0)
+    case.write_dwell(reset_word + 1, 0, plan, words=[word for word in range(16) if word != 3])
     case.before_frame(range(rewrite, len(case.events)), len(case.frames))
     case.filler(filler)
-    peak_frames(case, 1020, range(8, 64, 16))
+    large_frames(case, 4)
+    case.words[case.frames[-2] + 40] |= 1 << 31
+    quiet_frames(case, 2)
 
-    # Counter once the stream has stopped
+    # Counters once the stream has stopped
     trigger = len(case.words) - 1
-    for command in (model.REGISTER_READ, model.REGISTER_WRITE, model.REGISTER_READ, model.NOOP):
-        case.packet(trigger, command, 0x19, require=True)
+    for command, address in ((model.REGISTER_READ, 0x19), (model.REGISTER_READ, 0x10), (model.REGISTER_READ, 0x13),
+                             (model.REGISTER_WRITE, 0x19), (model.REGISTER_READ, 0x19), (model.NOOP, 0)):
+        case.packet(trigger, command, address, require=True)
         case.spacer(trigger)
     return case
 
