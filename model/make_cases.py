#!/usr/bin/env python3
"""Test vectors of the Gannet-SFB testbench"""

import argparse
import bisect
import filecmp
import math
import pathlib
import random
import shutil
import sys

import gannet_sfb_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRATCH = ROOT / "build" / "model" / "cases"

# Clock ratio and ring timing, in clk cycles and ring_clk cycles
RING_PERIOD = 50.0
SAMPLE_PERIOD = 7.2727
RING = RING_PERIOD / SAMPLE_PERIOD
NIBBLES = 21
IDLE = 4
COMPLETION = 60
MARGIN = 15
SURE_GAP = 16
SYNC_GAP = 12
SPACING = 280
RING_SLOW = 1.05
VARIANTS = 6
FRAME_SAMPLES = 64

KINDS = {"strobe": 1, "packet": 2, "reset_sample": 3, "reset_ring": 4}


class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.random = random.Random(seed)
        self.words = []
        self.events = []
        self.required = []
        self.ordered = []
        self.frames = []
        self.stall_free = False
        self.inject_mask = 0

    # Stream

    def filler(self, count):
        for _ in range(count):
            self.words.append(self.sample_word(False, False, self.random.randrange(64), 200))

    def sample_word(self, marker, flag, subchannel, amplitude):
        real = self.random.randint(-amplitude, amplitude)
        imaginary = self.random.randint(-amplitude, amplitude)
        return model.pack_input(marker, flag, subchannel, real, imaginary)

    def frame(self, flag=False, shuffle=False, amplitude=700, marker=True):
        order = list(range(64))
        if shuffle:
            self.random.shuffle(order)
        start = len(self.words)
        self.frames.append(start)
        for position, subchannel in enumerate(order):
            first = position == 0
            self.words.append(self.sample_word(marker and first, flag and first, subchannel, amplitude))
        return start

    def frames_until(self, count, **options):
        while len(self.frames) < count:
            self.frame(**options)

    # Events

    def event(self, trigger, kind, payload):
        self.events.append((trigger, kind, payload))
        return len(self.events) - 1

    def strobe(self, trigger):
        return self.event(trigger, "strobe", None)

    def packet(self, trigger, command, address=0, data=0, hops=0, require=False):
        number = self.event(trigger, "packet", model.Packet(hops, command, address, data))
        if require:
            self.required.append(number)
        return number

    def spacer(self, trigger):
        # A packet for another slice lets the request before it complete
        return self.packet(trigger, model.NOOP, hops=1)

    def before_frame(self, numbers, frame):
        # The packets must act before the marker of the frame, such as one that takes a switch
        self.ordered += [(number, frame) for number in numbers]

    def reset_sample(self, trigger, duration):
        return self.event(trigger, "reset_sample", duration)

    def reset_ring(self, trigger, duration):
        return self.event(trigger, "reset_ring", duration)

    def inject(self, trigger, mask):
        # Write only the halves of the injection mask that change
        for address, shift in ((0x04, 0), (0x05, 32)):
            value = mask >> shift & 0xFFFFFFFF
            if value != self.inject_mask >> shift & 0xFFFFFFFF:
                self.packet(trigger, model.REGISTER_WRITE, address, value)
        self.inject_mask = mask

    def write_dwell(self, trigger, dwell, entries, commit=True, words=range(16)):
        for word in words:
            data = model.plan_data(entries[4 * word:4 * word + 4])
            self.packet(trigger, model.PLAN_WRITE, 16 * dwell + word, data)
        if commit:
            self.packet(trigger, model.COMMIT, dwell)


# Plans

def plan_identity(gain):
    return [(bin_index, gain) for bin_index in range(64)]


def plan_mixed(generator, base, keep):
    """Keep the source of a fraction of the bins of base, with new gains"""
    entries = []
    for bin_index in range(64):
        if generator.random() < keep:
            source = base[bin_index][0]
        else:
            source = generator.randrange(64)
        entries.append((source, generator.randint(40, 255)))
    return entries


# Timing

def ring_cycle(clock, ring):
    return math.floor(clock / ring) + 1


def analyse(case, ring=None):
    """Place the events in time and bound the effect of every ring packet"""
    ring = ring or RING
    events = sorted(case.events, key=lambda item: -1 if item[0] is None else item[0])
    order = sorted(range(len(case.events)), key=lambda index: -1 if case.events[index][0] is None
                   else case.events[index][0])
    case.required = [order.index(number) for number in case.required]
    case.ordered = [(order.index(number), frame) for number, frame in case.ordered]
    case.events = events

    # Advance of every word from a run without ring effects
    timing = model.run(case.words, events, {}, {number: False for number in range(len(events))},
                       timing_only=True)
    advance = timing.accepted_advance

    # Ring packets before traffic run back to back
    placed = {}
    ring_free = 1
    for number, (trigger, kind, payload) in enumerate(events):
        if trigger is None:
            if kind != "packet":
                raise CaseError("only ring packets may come before traffic")
            placed[number] = {"start": ring_free, "n20": ring_free + NIBBLES - 1}
            ring_free += NIBBLES + IDLE
    first_word = ring_free * ring + 8

    # Clock time of every word without stalls
    extra = {}
    for trigger, kind, payload in events:
        if kind == "reset_sample":
            extra[trigger] = payload * ring + 10
    clock = [0.0] * len(case.words)
    for index in range(len(case.words)):
        if index == 0:
            clock[0] = first_word
        else:
            clock[index] = clock[index - 1] + advance[index] - advance[index - 1] + extra.get(index - 1, 0)

    sample_resets = []
    ring_resets = []
    for number, (trigger, kind, payload) in enumerate(events):
        if trigger is None:
            continue
        time = clock[trigger] + 1
        if kind == "packet":
            start = max(ring_cycle(time, ring), ring_free)
            placed[number] = {"start": start, "n20": start + NIBBLES - 1}
            ring_free = start + NIBBLES + IDLE
        elif kind == "reset_sample":
            release = time + payload * ring
            sample_resets.append({"number": number, "word": trigger, "assert": time, "release": release})
        elif kind == "reset_ring":
            begin = ring_cycle(time, ring)
            release = begin + payload
            ring_resets.append({"number": number, "begin": begin, "release": release})

            # The packet in progress is dropped and the next starts right after release
            ring_free = release + 1

    # Classify every packet and bound its effect in advances
    for number, info in placed.items():
        trigger, kind, packet = events[number]
        info["state"] = "executed"
        info["aborted"] = False
        n20_clock = info["n20"] * ring
        for reset in sample_resets:
            if number < reset["number"] and n20_clock + COMPLETION >= reset["assert"]:
                info["state"] = "undetermined"

            # A request whose last nibble arrives while rst_n is low is refused
            if packet.hops == 0 and number > reset["number"] and n20_clock < reset["release"] + SYNC_GAP * ring:
                inside = reset["assert"] + SYNC_GAP * ring <= n20_clock <= reset["release"] - SYNC_GAP * ring
                info["state"] = "refused" if inside else "undetermined"
        for reset in ring_resets:
            if number < reset["number"] and info["n20"] + SURE_GAP > reset["begin"]:
                info["state"] = "undetermined"
                info["aborted"] = True
        if trigger is None:
            info["window"] = None
            continue
        low = advance[trigger] - MARGIN
        high = advance[trigger] + (n20_clock + COMPLETION - clock[trigger]) + MARGIN
        if case.stall_free:
            low = advance[trigger] + (n20_clock - clock[trigger]) - MARGIN
        first, last = 0, len(case.words) - 1
        for reset in sample_resets:
            if number < reset["number"]:
                last = min(last, reset["word"])
            else:
                first = max(first, reset["word"] + 1)
        low_word = max(first, bisect.bisect_right(advance, low) - 1)
        high_word = min(last, max(low_word, bisect.bisect_right(advance, high) - 1))
        info["window"] = (low_word, high_word)

    case.placed = placed
    case.sample_resets = sample_resets
    case.ring_resets = ring_resets
    case.clock = clock
    case.advance = advance


def late_packets(case):
    """Packets that may act after the marker that they must precede, with ring_clk RING_SLOW times slower"""
    analyse(case, RING * RING_SLOW)
    late = []
    for number, frame in case.ordered:
        marker = case.frames[frame]
        if case.placed[number]["window"][1] >= marker:
            late.append((number, marker, case.placed[number]["window"][1]))
    return late


def variant_schedules(case):
    generator = random.Random(case.name)
    schedules = []
    for variant in range(VARIANTS):
        effects, executed = {}, {}
        previous = None
        for number, info in sorted(case.placed.items()):
            trigger, kind, packet = case.events[number]
            if packet.hops != 0:
                continue
            if info["state"] == "undetermined":
                executed[number] = variant % 2 == 0 if variant < 2 else generator.random() < 0.5
            elif info["state"] == "refused":
                executed[number] = False
            if info["window"] is None:
                effects[number] = None
                continue
            low, high = info["window"]
            if variant == 0:
                choice = low
            elif variant == 1:
                choice = high
            else:
                choice = generator.randint(low, high)
            if previous is not None:
                choice = max(choice, previous)
            effects[number] = choice
            previous = choice
        schedules.append((effects, executed))
    return schedules


def outputs_of(slice_model):
    segments = [slice_model.segment_outputs(segment) for segment in slice_model.segments]
    switch = 0xFFFFFFFF
    offset = 0
    for segment, samples in zip(slice_model.segments, segments):
        for frame in segment.frames:
            if frame.switched and FRAME_SAMPLES * frame.index < len(samples):
                switch = min(switch, offset + FRAME_SAMPLES * frame.index)
        offset += len(samples)
    return segments, switch


def simulate(case):
    results = []
    for effects, executed in variant_schedules(case):
        slice_model = model.run(case.words, case.events, effects, executed)
        segments, switch = outputs_of(slice_model)
        results.append((segments, switch, slice_model.outcomes))

    reference_segments, reference_switch, _ = results[0]
    for variant, (segments, switch, outcomes) in enumerate(results[1:], start=1):
        if segments != reference_segments:
            for index, (first, other) in enumerate(zip(reference_segments, segments)):
                for sample, (a, b) in enumerate(zip(first, other)):
                    if a != b:
                        raise CaseError(f"{case.name}: output depends on ring timing "
                                        f"(variant {variant}, segment {index}, sample {sample})")
            raise CaseError(f"{case.name}: output length depends on ring timing")
        if switch != reference_switch:
            raise CaseError(f"{case.name}: switching sample depends on ring timing")

    candidates = {}
    for number in case.placed:
        values = set()
        for _, _, outcomes in results:
            if number in outcomes:
                outcome = outcomes[number]
                values.add((True, 0) if outcome is None else (outcome.refused, outcome.data))
        candidates[number] = values
    case.segments = reference_segments
    case.switch = reference_switch
    case.candidates = candidates


def last_completed(case, number, time):
    """Outcomes that the ring may carry out at ring cycle time, and whether one may be busy"""
    values = set()
    busy = False
    for earlier in range(number - 1, -1, -1):
        trigger, kind, payload = case.events[earlier]
        if kind == "reset_ring":
            values.add((True, 0))
            return values, busy
        if kind != "packet" or payload.hops != 0:
            continue
        info = case.placed[earlier]
        values |= case.candidates[earlier]
        if info["n20"] + SURE_GAP <= time:
            return values, busy
        busy = True
    values.add((True, 0))
    return values, busy


def ready_certain(case, number, time):
    clock = time * RING
    if time < SYNC_GAP + 1:
        return False
    for reset in case.sample_resets:
        if number < reset["number"] and clock >= reset["assert"] - 8 * RING:
            return False
        if number > reset["number"] and clock < reset["release"] + SYNC_GAP * RING:
            return False
    for reset in case.ring_resets:
        if number > reset["number"] and time < reset["release"] + SYNC_GAP:
            return False
    return True


def expectations(case):
    lines = []
    for number, (trigger, kind, payload) in enumerate(case.events):
        field = (0xFFFFFFFF if trigger is None else trigger) << 160 | KINDS[kind] << 156
        if kind == "packet":
            packet = payload
            info = case.placed[number]
            field |= packet.hops << 152 | packet.command << 148 | packet.address << 140
            field |= (packet.data & (1 << 64) - 1) << 76
            status, mask, data, compare = 0, 0, 0, 0
            if info["aborted"]:
                pass
            elif packet.hops != 0:
                status, mask, data, compare = packet.command, 0xF, packet.data, 1
            else:
                status_values, busy = last_completed(case, number, info["start"] + 2)
                data_values, _ = last_completed(case, number, info["start"] + 5)
                status, mask = 0x8, 0x8
                if not busy:
                    mask |= 0x4
                refused = {value[0] for value in status_values}
                if len(refused) == 1:
                    status |= refused.pop() << 1
                    mask |= 0x2
                if ready_certain(case, number, info["start"] + 2):
                    status |= 0x1
                    mask |= 0x1
                values = {value[1] for value in data_values}
                if len(values) == 1:
                    data, compare = values.pop(), 1
            if number in case.required and not (compare and mask & 0x2):
                raise CaseError(f"{case.name}: packet {number} must be checked but its response "
                                f"depends on timing")
            field |= status << 72 | mask << 68 | data << 4 | compare
        elif kind == "reset_sample":
            index = sum(len(samples) for samples in case.segments[:1 + [reset["number"] for reset in
                                                                        case.sample_resets].index(number)])
            field |= index << 32 | payload
        elif kind == "reset_ring":
            field |= payload
        lines.append(f"{field:048x}")
    return lines


def check_rules(case):
    markers = {index for index, word in enumerate(case.words) if word >> 31 & 1}
    strobes = sorted(trigger for trigger, kind, _ in case.events if kind == "strobe")
    for first, second in zip(strobes, strobes[1:]):
        if second - first < 4:
            raise CaseError(f"{case.name}: strobes at words {first} and {second} merge into one pulse")
    for trigger in strobes:
        if trigger + 1 in markers:
            raise CaseError(f"{case.name}: strobe after word {trigger} races the marker after it")


def write_case(case, folder):
    late = late_packets(case)
    if late:
        number, marker, word = late[0]
        raise CaseError(f"{case.name}: packet {number} must act before the marker at word {marker}, but with "
                        f"ring_clk {RING_SLOW} times slower it may act after word {word}")
    analyse(case)
    check_rules(case)
    simulate(case)
    events = expectations(case)
    outputs = [sample for samples in case.segments for sample in samples]

    folder.mkdir(parents=True, exist_ok=True)
    counts = [len(case.words), len(outputs), len(events), case.switch]
    (folder / "counts.hex").write_text("".join(f"{value:08x}\n" for value in counts))
    (folder / "in.hex").write_text("".join(f"{word:08x}\n" for word in case.words))
    (folder / "out.hex").write_text("".join(f"{word:08x}\n" for word in outputs))
    (folder / "events.hex").write_text("".join(f"{line}\n" for line in events))

    # Clock cycles at no stalls
    last = case.clock[-1] if case.clock else 0
    if case.placed:
        last = max(last, max(info["n20"] for info in case.placed.values()) * RING + COMPLETION)
    case.cycles = int(last) + model.LATENCY
    return counts


# Cases

def case_workload():
    case = Case("workload", 101, "Sustained traffic with two dwell switches and no errors")
    base = plan_identity(128)
    case.write_dwell(None, 0, base)
    case.write_dwell(None, 1, plan_mixed(case.random, base, 0.5))
    case.write_dwell(None, 2, plan_mixed(case.random, base, 0.3))
    case.packet(None, model.REGISTER_READ, 0x03)
    case.filler(32)

    for frame in range(40):
        flagged = frame in (10, 24)
        start = case.frame(flag=flagged, shuffle=True)
        if frame in (9, 23):
            case.strobe(start + 20)
    case.frame()
    case.packet(case.frames[2], model.NOOP, require=True)
    return case


def case_stalls():
    case = Case("stalls", 202, "Random data, strobes near flagged markers, realigned switches")
    base = plan_mixed(case.random, plan_identity(0), 0.0)
    case.packet(None, model.REGISTER_WRITE, 0x01, 2)
    case.write_dwell(None, 0, base)
    case.write_dwell(None, 1, plan_mixed(case.random, base, 0.5))
    case.write_dwell(None, 2, plan_mixed(case.random, base, 0.5))
    case.packet(None, model.REGISTER_READ, 0x01)
    case.filler(17)

    # Flagged markers every sixth frame, strobe offsets in words from the marker
    offsets = {6: -40, 12: -2, 18: -25, 24: 0, 36: 5, 48: -3, 54: -12, 60: 30}
    for index in range(74):
        case.frame(flag=index % 6 == 0 and index > 0, shuffle=True, amplitude=2047)
    for marker_frame, offset in offsets.items():
        case.strobe(case.frames[marker_frame] + offset)

    # Realign on flagged markers at position 1, each taking a switch. The boundary word before such a
    # marker starts a frame of its own, and an output stall can leave both words in the input skid.
    for _ in range(4):
        start = case.frame(shuffle=True, amplitude=2047)
        case.words.insert(start + 30, case.words[start + 29])
        case.frame(shuffle=True, amplitude=2047)
        marker = case.frame(flag=True, shuffle=True, amplitude=2047)
        case.strobe(marker - 20)
        for _ in range(3):
            case.frame(shuffle=True, amplitude=2047)
    case.frame(amplitude=2047)
    return case


def case_ring():
    case = Case("ring", 303, "Register and plan access, refused requests and unready dwells")
    base = plan_identity(150)
    dwell_one = plan_mixed(case.random, base, 0.5)
    dwell_two = plan_mixed(case.random, base, 0.5)
    case.packet(None, model.REGISTER_WRITE, 0x01, 2)
    case.write_dwell(None, 0, base)
    case.write_dwell(None, 1, dwell_one, commit=False)
    case.write_dwell(None, 2, dwell_two)
    case.packet(None, model.REGISTER_READ, 0x03)
    case.filler(20)

    for frame in range(80):
        case.frame(flag=frame in (30, 40, 50), shuffle=True)
    case.frame()
    marker = case.frames

    # Reads and refused requests, the commit of dwell 1 while it plays muted
    sequence = [
        (model.NOOP, 0, 0, True),
        (model.REGISTER_READ, 0x00, 0, False),
        (model.REGISTER_READ, 0x01, 0, True),
        (model.PLAN_READ, 0x05, 0, True),
        (model.PLAN_READ, 0x1A, 0, True),
        (model.PLAN_WRITE, 0x03, model.plan_data(base[12:16]), True),
        (model.PLAN_WRITE, 0x21, model.plan_data(dwell_two[4:8]), True),
        (model.COMMIT, 0x01, 0, True),
        (model.COMMIT, 0x02, 0, True),
        (model.REGISTER_READ, 0x03, 0, True),
        (model.REGISTER_READ, 0x16, 0, True),
        (model.NOOP, 0, 0, True),
    ]
    trigger = marker[1] + 10
    for command, address, data, require in sequence:
        case.packet(trigger, command, address, data)
        trigger += SPACING
    last = trigger

    # Switch into dwell 1 (never committed), dwell 2 (in mid-rewrite), then back to 0
    for flagged in (30, 40, 50):
        case.strobe(marker[flagged] - 30)
    trigger = max(last, marker[56] + 5)
    for address in (0x17, 0x03, 0x02):
        case.packet(trigger, model.REGISTER_READ, address)
        trigger += SPACING
    case.packet(trigger, model.NOOP, require=True)
    return case


def case_errors():
    case = Case("errors", 404, "Injected plan-word and delay-line errors and their counters")

    # Run without stalls, because at three taps a line is idle for only three frames
    # between fills, less than a ring write's spread under stalls
    case.stall_free = True
    plans = [plan_identity(140)]
    for dwell in range(1, 5):
        plans.append(plan_mixed(case.random, plans[-1], 0.6))
    case.packet(None, model.REGISTER_WRITE, 0x01, 4)

    # Give every word of dwells 0 to 3 one single error, from code bit 0 up to the
    # parity bit, except word 9 of dwell 1, which gets a double error
    targets = [(dwell, word) for dwell in range(4) for word in range(16) if (dwell, word) != (1, 9)]
    for position, (dwell, word) in enumerate(targets):
        case.inject(None, 1 << position)
        case.write_dwell(None, dwell, plans[dwell], commit=False, words=[word])
    case.inject(None, 1 << 5 | 1 << 40)
    case.write_dwell(None, 1, plans[1], commit=False, words=[9])
    case.inject(None, 0)
    for dwell in range(4):
        case.packet(None, model.COMMIT, dwell)

    # Keep dwell 4 clean for the end of the stream. The counters are read once the stream has stopped,
    # and the last frame has by then read word 0 of its dwell, a read that the model counts only later.
    case.write_dwell(None, 4, plans[4])
    case.packet(None, model.PLAN_READ, 0x13)
    case.spacer(None)
    case.packet(None, model.NOOP, require=True)

    # Invert the parity of line 0 while the empty frame before frame 0 fills it. Drop 100 words before the
    # first marker, more than a frame's worth, so that the line that the empty frame fills is checked
    # after a long run of dropped words too.
    case.packet(None, model.REGISTER_WRITE, 0x06, 1 << 0)
    case.filler(100)

    for frame in range(48):
        case.frame(flag=frame in (6, 14, 22, 30), shuffle=True)
    case.frame()
    for flagged in (6, 14, 22, 30):
        case.strobe(case.frames[flagged] - 50)
    case.packet(case.frames[0] + 26, model.REGISTER_WRITE, 0x06, 0)

    # Place each parity write by the arrival of its last nibble, NIBBLES ring_clk cycles after its trigger, so
    # that at any clock ratio the set arrives 86 words before a fill and the clear 27 words after its 64 words
    arrival = round(NIBBLES * RING)

    # Parity inversion on each delay line in turn, frame g filling line (g + 1) mod 4
    for frame in (21, 28, 35, 42):
        line = (frame + 1) % 4
        fill = case.frames[frame] + model.LINE_WRITE_OFFSET
        case.packet(fill - arrival - 86, model.REGISTER_WRITE, 0x06, 1 << line)
        case.packet(fill + FRAME_SAMPLES + 27 - arrival, model.REGISTER_WRITE, 0x06, 0)

    # Counters and status once the stream has stopped after the last word
    trigger = len(case.words) - 1
    for address in (0x12, 0x10, 0x11, 0x02):
        case.packet(trigger, model.REGISTER_READ, address, require=True)
        case.spacer(trigger)
    case.packet(trigger, model.NOOP, require=True)
    return case


def case_framing():
    case = Case("framing", 505, "Lost, misplaced and repeated markers and realignment")
    base = plan_identity(130)
    case.write_dwell(None, 0, base)
    case.write_dwell(None, 1, plan_mixed(case.random, base, 0.5))
    case.filler(10)

    for frame in range(5):
        case.frame(shuffle=True)

    # Lost flagged marker with a strobe pending, switch at the next flagged one
    case.strobe(len(case.words) - 30)
    case.frame(marker=False)
    case.frame()
    case.frame(flag=True)
    for frame in range(4):
        case.frame()

    # Stray marker at position 20
    start = case.frame()
    case.words[start + 20] |= 1 << 31
    for frame in range(2):
        case.frame()

    # Repeated word, realigned by markers at position 1 twice
    start = case.frame(shuffle=True)
    case.words.insert(start + 30, case.words[start + 29])
    for frame in range(6):
        case.frame(shuffle=True)

    # Dropped word, realigned by markers at position 63 twice
    start = case.frame(shuffle=True)
    del case.words[start + 40]
    for frame in range(24):
        case.frame()

    # Framing counters
    trigger = start + 4 * 64
    for address in (0x13, 0x14, 0x18):
        case.packet(trigger, model.REGISTER_READ, address)
        trigger += SPACING
        case.required.append(len(case.events))
    case.packet(trigger, model.NOOP)
    return case


def case_ramp():
    case = Case("ramp", 606, "Ramps out of normal and muted dwells with strobes held back")
    base = plan_identity(100)
    dwell_one = plan_mixed(case.random, base, 0.5)
    case.packet(None, model.REGISTER_WRITE, 0x01, 3)
    case.write_dwell(None, 0, base)
    case.write_dwell(None, 1, dwell_one)
    case.write_dwell(None, 2, plan_mixed(case.random, dwell_one, 0.5), commit=False)
    case.write_dwell(None, 3, plan_mixed(case.random, dwell_one, 0.5))

    # Drop 127 words before the first marker, so that the write position passes 63 in the dropped
    # words and stands at 63 again when the marker arrives. Neither may start a gain-stage frame.
    case.filler(127)

    # Every marker is flagged
    for frame in range(36):
        case.frame(flag=frame > 0)
    case.frame(flag=True)

    # Switches at frames 4, 8, 12, 16 and 20, strobes armed in ramp steps 1 to 4
    case.strobe(case.frames[4] - 20)
    case.strobe(case.frames[4] + 10)
    case.strobe(case.frames[9] + 10)
    case.strobe(case.frames[14] + 10)
    case.strobe(case.frames[19] + 10)

    # Then up through the upper dwells: last_dwell raised to 9 while dwell 1 plays, a switch every fourth
    # frame from frame 24 to frame 52, so that ramps run out of muted dwell 5 into dwell 6 (ready) and out
    # of dwell 8 into dwell 9, which keeps half of dwell 8's sources. Dwell 8's sources differ from dwell 0's.
    upper = {4: plan_mixed(case.random, base, 0.0), 5: plan_mixed(case.random, base, 0.0)}
    upper[6] = plan_mixed(case.random, upper[5], 0.5)
    upper[7] = plan_mixed(case.random, upper[6], 0.5)
    upper[8] = plan_mixed(case.random, base, 0.0)
    upper[9] = plan_mixed(case.random, upper[8], 0.5)
    for dwell, entries in upper.items():
        case.write_dwell(None, dwell, entries, commit=dwell != 5)
    case.packet(case.frames[21] + 10, model.REGISTER_WRITE, 0x01, 9)
    case.packet(case.frames[21] + 10 + SPACING, model.REGISTER_READ, 0x01)
    case.packet(case.frames[21] + 10 + 2 * SPACING, model.NOOP, require=True)
    case.frames_until(58, flag=True)
    for frame in range(23, 52, 4):
        case.strobe(case.frames[frame] + 10)
    return case


def case_reset_sample():
    # Switch at frame 72 after the reset, or at the first frame after it by which dwell 1's rewrite has landed
    for flagged in range(72, 136):
        case = reset_sample_switching_at(flagged)
        if not late_packets(case):
            return case
    raise CaseError("reset_sample: dwell 1's rewrite does not land before a switch within 64 frames")


def reset_sample_switching_at(flagged):
    case = Case("reset_sample", 707, "Sample-domain reset in traffic with a ring access in flight")
    base = plan_identity(120)
    dwell_one = plan_mixed(case.random, base, 0.5)
    case.write_dwell(None, 0, base)
    case.write_dwell(None, 1, dwell_one)
    case.filler(16)

    for frame in range(10):
        case.frame(shuffle=True)

    # Reset in mid-frame with a plan read in flight
    reset_word = case.frames[9] + 30
    case.packet(reset_word - 12, model.PLAN_READ, 0x04)
    case.reset_sample(reset_word, 70)

    # Injection mask write refused in the reset, read back after it
    case.packet(reset_word, model.REGISTER_WRITE, 0x04, 0x00100400)
    case.spacer(reset_word)
    case.packet(reset_word, model.REGISTER_READ, 0x04)
    case.spacer(reset_word)
    case.packet(reset_word, model.NOOP, require=True)
    case.packet(reset_word + 1, model.PLAN_READ, 0x15)
    case.spacer(reset_word + 1)
    case.packet(reset_word + 1, model.REGISTER_READ, 0x03, require=True)
    case.spacer(reset_word + 1)
    case.packet(reset_word + 1, model.NOOP, require=True)

    # Dwell 1 written again and committed after the reset, then switched in
    rewrite = len(case.events)
    switch = len(case.frames) + flagged
    case.write_dwell(reset_word + 1, 1, dwell_one)
    case.before_frame(range(rewrite, len(case.events)), switch)
    case.packet(reset_word + 1, model.REGISTER_READ, 0x03)
    case.spacer(reset_word + 1)
    case.packet(reset_word + 1, model.NOOP, require=True)
    for frame in range(flagged + 6):
        case.frame(flag=frame == flagged, shuffle=True)
    case.strobe(case.frames[switch] - 40)
    case.frame()
    return case


def case_reset_ring():
    case = Case("reset_ring", 808, "Ring-domain reset in traffic with a packet in flight")
    base = plan_identity(120)
    case.write_dwell(None, 0, base)
    case.write_dwell(None, 1, plan_mixed(case.random, base, 0.5))
    case.packet(None, model.REGISTER_WRITE, 0x04, 0x00010000)
    case.packet(None, model.REGISTER_READ, 0x04)
    case.spacer(None)
    case.packet(None, model.NOOP, require=True)
    case.filler(20)

    for frame in range(30):
        case.frame(flag=frame == 12, shuffle=True)
    case.strobe(case.frames[12] - 30)

    # Ring reset with a register read in flight, a read right after release
    reset_word = case.frames[10] + 17
    case.packet(reset_word - 8, model.REGISTER_READ, 0x01)
    case.reset_ring(reset_word, 6)
    case.packet(reset_word, model.REGISTER_READ, 0x00)
    trigger = reset_word + SPACING + 60
    case.packet(trigger, model.REGISTER_READ, 0x04, require=True)
    trigger += SPACING
    case.packet(trigger, model.PLAN_WRITE, 0x50, model.plan_data(base[:4]), require=True)
    trigger += SPACING
    case.packet(trigger, model.PLAN_READ, 0x50, require=True)
    trigger += SPACING
    case.packet(trigger, model.NOOP, require=True)
    case.frames_until(30 + (trigger - case.frames[0]) // 64 + 6, shuffle=True)
    case.frame()
    return case


def case_ring_stall():
    case = Case("ring_stall", 909, "Plan reads in traffic, answered while the output is stopped")
    case.write_dwell(None, 0, plan_mixed(case.random, plan_identity(0), 0.0))
    case.filler(8)
    for frame in range(30):
        case.frame(shuffle=True)
    case.frame()
    trigger = case.frames[3]
    for address in (0x00, 0x07, 0x0C, 0x0F):
        case.packet(trigger, model.PLAN_READ, address, require=address != 0x00)
        trigger += SPACING
    case.packet(trigger, model.NOOP, require=True)
    return case


BUILDERS = [case_workload, case_stalls, case_ring, case_errors, case_framing, case_ramp,
            case_reset_sample, case_reset_ring, case_ring_stall]


def readme(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "These folders are generated by ``model/make_cases.py`` from the reference model and must",
        "not be edited by hand. Run ``python3 model/make_cases.py`` to write them again, and",
        "``python3 model/make_cases.py --check`` to confirm that the committed files match.",
        "",
        "================  ======  =======  ======  ============  ==========================================================",
        "Case               Words  Samples  Events        Cycles  Contents",
        "================  ======  =======  ======  ============  ==========================================================",
    ]
    for name, counts, cycles, summary in rows:
        lines.append(f"{name:<16}  {counts[0]:>6}  {counts[1]:>7}  {counts[2]:>6}  {cycles:>12}  {summary}")
    lines.append(lines[7])
    lines.append("")
    lines.append("Cycles is the estimated length in ``clk`` cycles without stalls, ring loading included.")
    return "\n".join(lines) + "\n"


def generate(target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    rows = []
    for builder in BUILDERS:
        case = builder()
        print(f"make_cases: {case.name}", flush=True)
        counts = write_case(case, target / case.name)
        print(f"  {counts[0]} words, {counts[1]} samples, {counts[2]} events, "
              f"first switch at {'none' if counts[3] == 0xFFFFFFFF else counts[3]}, "
              f"about {case.cycles} cycles", flush=True)
        rows.append((case.name, counts, case.cycles, case.summary))
    (target / "README.rst").write_text(readme(rows))


def compare(reference, candidate):
    differences = []
    comparison = filecmp.dircmp(reference, candidate)
    pending = [(comparison, "")]
    while pending:
        current, prefix = pending.pop()
        differences += [prefix + name for name in current.left_only + current.right_only + current.diff_files]
        for name, sub in current.subdirs.items():
            pending.append((sub, prefix + name + "/"))
    for name in sorted(differences):
        print(f"make_cases: {name} differs from the generator's output")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="generate into the build folder and compare with tests/cases")
    parser.add_argument("--sample-period-ns", type=float, default=SAMPLE_PERIOD,
                        help="clk period that places the ring packets, ring_clk staying at 50 ns")
    arguments = parser.parse_args()

    # Set the clock ratio
    global RING
    RING = RING_PERIOD / arguments.sample_period_ns
    print(f"make_cases: clk period {arguments.sample_period_ns} ns, {RING:.4f} clk cycles per ring_clk cycle", flush=True)

    try:
        generate(SCRATCH if arguments.check else CASES)
    except (CaseError, model.ModelError) as error:
        print(f"make_cases: {error}")
        print("make_cases: FAIL")
        return 1

    if arguments.check:
        if not CASES.exists() or compare(CASES, SCRATCH):
            print("make_cases: FAIL")
            return 1
    print("make_cases: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
