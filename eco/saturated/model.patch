diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py	2026-12-21 16:23:24.598350896 +0000
+++ b/model/check_model.py	2026-12-21 16:33:47.716329961 +0000
@@ -2,6 +2,7 @@
 """Self-checks of the Gannet-SFB reference model"""
 
 import argparse
+import math
 import random
 import sys
 
@@ -106,6 +107,29 @@
     check(model.apply_gain((100, -100), 512) == (100, -100), "unity gain")
 
 
+def check_clipping():
+    print("check: clipping at the output rounding")
+    limit = 32767 * 8192
+    check(not model.filter_clips([(1, (limit + 4095, -limit - 12287))]), "clip below the rounding threshold")
+    check(model.filter_clips([(1, (limit + 4096, 0))]), "positive I clip")
+    check(model.filter_clips([(1, (0, -limit - 12288))]), "negative Q clip")
+    check(model.filter_clips([(8192, (40000, -40000))]), "I and Q clip together")
+
+    # Bound the filter output from full-scale bins, one bin at a time, with one LSB a bin for rounding
+    responses = []
+    for index in range(64):
+        for value in ((2047, 0), (0, 2047)):
+            bins = [(0, 0)] * 64
+            bins[index] = value
+            responses.append(model.ifft(bins))
+    ifft_peak = max(sum(abs(response[sample][part]) * 2048 / 2047 + 1 for response in responses)
+                    for sample in range(64) for part in range(2))
+    branch = max(sum(abs(model.PROTOTYPE[64 * age + sample]) for age in range(tables.TAPS)) for sample in range(64))
+    peak = math.ceil(ifft_peak * branch / 8192) + 1
+    print(f"  largest filter output magnitude {peak}, inverse FFT {math.ceil(ifft_peak)}")
+    check(peak <= 32767, f"the output rounding can clip (bound {peak}), so SATURATED needs a case that clips")
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--trials", type=int, default=300)
@@ -121,6 +145,7 @@
     check_ifft(arguments.trials)
     check_secded()
     check_gain()
+    check_clipping()
 
     if failures:
         print(f"check_model: FAIL ({len(failures)} checks)")
diff -ruN a/model/gannet_sfb_model.py b/model/gannet_sfb_model.py
--- a/model/gannet_sfb_model.py	2026-12-21 16:23:24.600908447 +0000
+++ b/model/gannet_sfb_model.py	2026-12-21 16:33:47.716552763 +0000
@@ -15,6 +15,7 @@
 FRAME_READ_END = 135
 LINE_WRITE_OFFSET = 143
 LINE_READ_OFFSET = 210
+OUTPUT_REGISTER_OFFSET = 213
 LATENCY = 216
 
 COUNTERS = {
@@ -27,6 +28,7 @@
     0x16: "REFUSED_WRITE",
     0x17: "UNREADY_SWITCH",
     0x18: "REALIGN",
+    0x19: "SATURATED",
 }
 
 NOOP, REGISTER_WRITE, REGISTER_READ, PLAN_WRITE, PLAN_READ, COMMIT = range(6)
@@ -208,6 +210,12 @@
     return (saturate(round_shift(real, 13), 16), saturate(round_shift(imaginary, 13), 16))
 
 
+def filter_clips(taps):
+    real = round_shift(sum(coefficient * value[0] for coefficient, value in taps), 13)
+    imaginary = round_shift(sum(coefficient * value[1] for coefficient, value in taps), 13)
+    return not (fits(real, 16) and fits(imaginary, 16))
+
+
 def pack_output(sample):
     return (sample[0] & 0xFFFF) << 16 | (sample[1] & 0xFFFF)
 
@@ -311,6 +319,8 @@
     def counter_value(self, name, time):
         if name == "PARITY":
             events = self.parity_reads(time)
+        elif name == "SATURATED":
+            events = self.clipped_samples(time)
         else:
             events = self.counters[name]
         total = sum(1 for stamp in events if self.cleared[name] < stamp <= time)
@@ -572,6 +582,18 @@
 
     # Outputs
 
+    def filter_taps(self, segment, frame, sample):
+        taps = []
+        for age in range(TAPS):
+            source = frame.index - age
+            if source < 0:
+                continue
+            if self.parity_bad(segment, source, sample):
+                continue
+            value = segment.frames[source].samples[sample]
+            taps.append((PROTOTYPE[FRAME * age + sample], value))
+        return taps
+
     def segment_outputs(self, segment):
         samples = []
         if segment.start is None:
@@ -583,18 +605,27 @@
                 if segment.limit is not None and \
                         segment.start + LATENCY + FRAME * frame.index + sample > segment.limit:
                     return samples
-                taps = []
-                for age in range(TAPS):
-                    source = frame.index - age
-                    if source < 0:
-                        continue
-                    if self.parity_bad(segment, source, sample):
-                        continue
-                    value = segment.frames[source].samples[sample]
-                    taps.append((PROTOTYPE[FRAME * age + sample], value))
-                samples.append(pack_output(filter_sample(taps)))
+                samples.append(pack_output(filter_sample(self.filter_taps(segment, frame, sample))))
         return samples
 
+    def clipped_samples(self, time):
+        # A sample counts as it enters the output register, so the one left there by the last advance
+        # counts although it is not delivered
+        stamps = []
+        segment = self.segment
+        if segment.start is None:
+            return stamps
+        for frame in segment.frames:
+            if frame.samples is None:
+                break
+            for sample in range(FRAME):
+                stamp = frame.start + OUTPUT_REGISTER_OFFSET + sample
+                if stamp > time:
+                    return stamps
+                if filter_clips(self.filter_taps(segment, frame, sample)):
+                    stamps.append(stamp)
+        return stamps
+
 
 def run(words, events, effects, executed=None, timing_only=False):
     """Run the slice over the words and their events.
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 16:23:24.600908447 +0000
+++ b/model/make_cases.py	2026-12-21 16:33:47.716700867 +0000
@@ -806,8 +806,92 @@
     return case
 
 
+def peak_frames(case, gain_weight, targets):
+    """Frames of full-scale bins, each set to drive one output sample to its largest I or Q"""
+
+    # Response of every output sample to each bin's I and Q
+    responses = []
+    for index in range(64):
+        pair = []
+        for value in ((2047, 0), (0, 2047)):
+            bins = [(0, 0)] * 64
+            bins[index] = value
+            pair.append(model.ifft(bins))
+        responses.append(pair)
+
+    # Three frames in a row of each aim, so that every tap of the target sample has one sign
+    low, high = -2048 * 512 // gain_weight, 2047 * 512 // gain_weight
+    for target in targets:
+        for part in (0, 1):
+            for sign in (1, -1):
+                values = []
+                for index in range(64):
+                    real, imaginary = (response[target][part] * sign for response in responses[index])
+                    values.append((high if real >= 0 else low, high if imaginary >= 0 else low))
+                for _ in range(3):
+                    case.frames.append(len(case.words))
+                    order = list(range(64))
+                    case.random.shuffle(order)
+                    for position, subchannel in enumerate(order):
+                        case.words.append(model.pack_input(position == 0, False, subchannel, *values[subchannel]))
+
+
+def case_saturated():
+    # Take 4200 filler words after the reset, or more where dwell 0's rewrite needs longer to land
+    for filler in range(4200, 8400, 64):
+        case = saturated_with_filler(filler)
+        if not late_packets(case):
+            return case
+    raise CaseError("saturated: dwell 0's rewrite does not land before the next marker within 8400 words")
+
+
+def saturated_with_filler(filler):
+    case = Case("saturated", 1010, "Filter output driven to its peak, SATURATED across a reset")
+
+    # Other counters run beside it: a corrected word in every frame, a stray marker, a merged strobe
+    # and a refused plan write
+    plan = plan_identity(128)
+    case.inject(None, 1 << 7)
+    case.write_dwell(None, 0, plan, commit=False, words=[3])
+    case.inject(None, 0)
+    case.write_dwell(None, 0, plan, words=[word for word in range(16) if word != 3])
+    case.filler(12)
+    peak_frames(case, 512, range(0, 64, 16))
+    case.words[case.frames[4] + 20] |= 1 << 31
+    case.strobe(case.frames[3])
+    case.strobe(case.frames[3] + 10)
+    case.packet(case.frames[2], model.PLAN_WRITE, 0x02, model.plan_data(plan[8:12]))
+
+    # Read, clear and read again in traffic
+    trigger = case.frames[8]
+    for command in (model.REGISTER_READ, model.REGISTER_WRITE, model.REGISTER_READ, model.NOOP):
+        case.packet(trigger, command, 0x19, require=True)
+        trigger += SPACING
+
+    # Reset in mid-frame, and the first read that the ring can issue after it. Packets for other slices
+    # fill the 70 ring cycles of the reset. Dwell 0 is written again before the next marker.
+    reset_word = len(case.words) - 34
+    case.reset_sample(reset_word, 70)
+    for _ in range(3):
+        case.spacer(reset_word + 1)
+    case.packet(reset_word + 1, model.REGISTER_READ, 0x19, require=True)
+    case.packet(reset_word + 1, model.NOOP, require=True)
+    rewrite = len(case.events)
+    case.write_dwell(reset_word + 1, 0, plan_identity(255))
+    case.before_frame(range(rewrite, len(case.events)), len(case.frames))
+    case.filler(filler)
+    peak_frames(case, 1020, range(8, 64, 16))
+
+    # Counter once the stream has stopped
+    trigger = len(case.words) - 1
+    for command in (model.REGISTER_READ, model.REGISTER_WRITE, model.REGISTER_READ, model.NOOP):
+        case.packet(trigger, command, 0x19, require=True)
+        case.spacer(trigger)
+    return case
+
+
 BUILDERS = [case_workload, case_stalls, case_ring, case_errors, case_framing, case_ramp,
-            case_reset_sample, case_reset_ring, case_ring_stall]
+            case_reset_sample, case_reset_ring, case_ring_stall, case_saturated]
 
 
 def readme(rows):
