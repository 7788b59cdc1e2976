"""Gannet-SFB reference model"""

import dataclasses

import tables

TAPS = tables.TAPS
FRAME = 64
LINES = TAPS + 1
IDENT = 0x5FB10000 | TAPS
COUNTER_LIMIT = 0xFFFF

# Advance offsets of the pipeline steps from a frame's position 0
PLAN_READ_OFFSET = 66
FRAME_READ_END = 135
LINE_WRITE_OFFSET = 143
LINE_READ_OFFSET = 210
LATENCY = 216

COUNTERS = {
    0x10: "CORRECTED",
    0x11: "UNCORRECTABLE",
    0x12: "PARITY",
    0x13: "MISPLACED_MARKER",
    0x14: "MISSING_MARKER",
    0x15: "STROBE_MERGED",
    0x16: "REFUSED_WRITE",
    0x17: "UNREADY_SWITCH",
    0x18: "REALIGN",
}

NOOP, REGISTER_WRITE, REGISTER_READ, PLAN_WRITE, PLAN_READ, COMMIT = range(6)

CLEAN, CORRECTED, UNCORRECTABLE = "clean", "corrected", "uncorrectable"


class ModelError(Exception):
    pass


# Arithmetic

def round_shift(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev6(value):
    return int(f"{value:06b}"[::-1], 2)


# Plan word code

DATA_POSITIONS = [position for position in range(1, 63) if position & (position - 1)]


def secded_encode(data):
    data &= (1 << 56) - 1
    check = 0
    for index, position in enumerate(DATA_POSITIONS):
        if data >> index & 1:
            check ^= position
    word = data | check << 56
    parity = bin(word).count("1") & 1
    return word | parity << 62


def secded_decode(word):
    syndrome = 0
    for index, position in enumerate(DATA_POSITIONS):
        if word >> index & 1:
            syndrome ^= position
    for bit in range(6):
        if word >> (56 + bit) & 1:
            syndrome ^= 1 << bit
    parity = bin(word & ((1 << 63) - 1)).count("1") & 1
    data = word & ((1 << 56) - 1)

    if parity == 0:
        return (data, CLEAN) if syndrome == 0 else (data, UNCORRECTABLE)
    if syndrome == 63:
        return data, UNCORRECTABLE
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, CORRECTED


def plan_entries(data):
    entries = []
    for entry in range(4):
        field = data >> (14 * entry) & 0x3FFF
        entries.append((field >> 8, field & 0xFF))
    return entries


def plan_data(entries):
    data = 0
    for entry, (source, gain) in enumerate(entries):
        data |= ((source & 0x3F) << 8 | (gain & 0xFF)) << (14 * entry)
    return data


# Inverse FFT

TWIDDLES = {length: tables.twiddle_table(length) for length in (64, 16)}
STAGE_WIDTHS = {64: (14, 15), 16: (17, 18), 4: (20, None)}


def rotate(sample, twiddle):
    (real, imaginary), (cosine, sine) = sample, twiddle
    return (round_shift(real * cosine - imaginary * sine, 15),
            round_shift(real * sine + imaginary * cosine, 15))


def check_width(values, bits, where):
    for real, imaginary in values:
        if not (fits(real, bits) and fits(imaginary, bits)):
            raise ModelError(f"inverse FFT value ({real}, {imaginary}) exceeds {bits} bits {where}")


def ifft_stage(values, length):
    half, quarter = length // 2, length // 4
    result = []
    for start in range(0, FRAME, length):
        block = values[start:start + length]

        # First butterfly
        upper = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(block[:half], block[half:])]
        lower = [(a[0] - b[0], a[1] - b[1]) for a, b in zip(block[:half], block[half:])]
        stage = upper + lower

        # Multiply the last quarter by +j
        for index in range(3 * quarter, length):
            real, imaginary = stage[index]
            stage[index] = (-imaginary, real)

        # Second butterfly in each half
        out = [None] * length
        for offset in (0, half):
            for index in range(quarter):
                a, b = stage[offset + index], stage[offset + quarter + index]
                out[offset + index] = (a[0] + b[0], a[1] + b[1])
                out[offset + quarter + index] = (a[0] - b[0], a[1] - b[1])
        result += out

    butterfly_bits, twiddle_bits = STAGE_WIDTHS[length]
    check_width(result, butterfly_bits, f"after stage {length}")
    if twiddle_bits is None:
        return result

    table = TWIDDLES[length]
    result = [rotate(value, table[index % length]) for index, value in enumerate(result)]
    check_width(result, twiddle_bits, f"after twiddle {length}")
    return result


def ifft(bins):
    """Bins in order in, samples in time order out"""
    check_width(bins, 12, "at the input")
    values = list(bins)
    for length in (64, 16, 4):
        values = ifft_stage(values, length)
    scaled = [(saturate(round_shift(real, 2), 16), saturate(round_shift(imaginary, 2), 16))
              for real, imaginary in values]
    time_order = [None] * FRAME
    for position, value in enumerate(scaled):
        time_order[bitrev6(position)] = value
    return time_order


# Gain stage

def weight(old, new, step):
    if step == 0:
        return 4 * new
    return old * (4 - step) + new * step


def apply_gain(sample, gain_weight):
    real, imaginary = sample
    return (saturate(round_shift(real * gain_weight, 9), 12),
            saturate(round_shift(imaginary * gain_weight, 9), 12))


# Polyphase filter

PROTOTYPE = tables.prototype(TAPS)


def filter_sample(taps):
    """taps: list of (coefficient, (I, Q)) contributions"""
    real = sum(coefficient * value[0] for coefficient, value in taps)
    imaginary = sum(coefficient * value[1] for coefficient, value in taps)
    return (saturate(round_shift(real, 13), 16), saturate(round_shift(imaginary, 13), 16))


def pack_output(sample):
    return (sample[0] & 0xFFFF) << 16 | (sample[1] & 0xFFFF)


def pack_input(marker, flag, subchannel, real, imaginary):
    return (marker << 31 | flag << 30 | (subchannel & 0x3F) << 24
            | (real & 0xFFF) << 12 | (imaginary & 0xFFF))


def unpack_input(word):
    return (word >> 31 & 1, word >> 30 & 1, word >> 24 & 0x3F,
            signed(word >> 12, 12), signed(word, 12))


# Sample domain

@dataclasses.dataclass
class Frame:
    index: int
    start: int
    slot: int
    dwell: int
    muted: bool
    step: int
    old_dwell: int
    old_muted: bool
    switched: bool
    flagged: bool
    samples: list = None


@dataclasses.dataclass
class Segment:
    first_word: int
    frames: list = dataclasses.field(default_factory=list)
    start: int = None
    limit: int = None


@dataclasses.dataclass
class Packet:
    hops: int
    command: int
    address: int
    data: int


@dataclasses.dataclass
class Outcome:
    refused: bool
    data: int


class Slice:
    """Word-level model of one slice"""

    def __init__(self, timing_only=False):
        self.timing_only = timing_only
        self.plan = [None] * 256
        self.buffer = [[None] * FRAME for _ in range(4)]
        self.inject_mask = 0
        self.advance = 0
        self.segments = []
        self.parity_history = []
        self.accepted_advance = []
        self.outcomes = {}
        self.reset_sample_domain(0)

    # Resets

    def reset_sample_domain(self, next_word):
        self.ready = [False] * 16
        self.masks = [0] * 16
        self.last_dwell = 15
        self.parity_inject = 0
        self.parity_history.append((self.advance, 0))
        self.counters = {name: [] for name in COUNTERS.values()}
        self.cleared = {name: -1 for name in COUNTERS.values()}
        self.written = [False] * 4
        self.synced = False
        self.position = None
        self.armed = False
        self.strobe_pending = False
        self.realign_offset = None
        self.misplaced_offset = None
        self.dwell = 0
        self.muted = False
        self.old_dwell = 0
        self.old_muted = False
        self.segment = Segment(first_word=next_word)
        self.segments.append(self.segment)

    def reset_ring_domain(self):
        self.inject_mask = 0

    # Counters

    def count(self, name, time):
        self.counters[name].append(time)

    def counter_value(self, name, time):
        if name == "PARITY":
            events = self.parity_reads(time)
        else:
            events = self.counters[name]
        total = sum(1 for stamp in events if self.cleared[name] < stamp <= time)
        return min(total, COUNTER_LIMIT)

    # Framing

    def accept(self, word):
        marker, flag, subchannel, real, imaginary = unpack_input(word)
        self.accepted_advance.append(self.advance)

        if not self.synced:
            if marker:
                self.synced = True
                self.start_frame(flag, first=True)
                self.write(subchannel, real, imaginary)
            self.advance += 1
            return

        position = (self.position + 1) % FRAME
        if position == 0:
            self.start_frame(flag and marker, first=False)
            if not marker:
                self.count("MISSING_MARKER", self.advance)
            self.write(subchannel, real, imaginary)
            self.advance += 1
            return

        self.position = position
        if marker and position == self.realign_offset:
            # Hold the marker while positions p to 63 pass unwritten
            self.count("REALIGN", self.advance)
            self.advance += FRAME - position
            self.position = FRAME - 1
            self.close_frame()
            self.start_frame(flag, first=False)
            self.write(subchannel, real, imaginary)
            self.advance += 1
            return

        if marker:
            self.count("MISPLACED_MARKER", self.advance)
            self.misplaced_offset = position
        self.write(subchannel, real, imaginary)
        self.advance += 1
        if position == FRAME - 1:
            self.close_frame()

    def write(self, subchannel, real, imaginary):
        frame = self.segment.frames[-1]
        self.buffer[frame.slot][subchannel] = (real, imaginary)

    def start_frame(self, flagged, first):
        segment = self.segment
        index = len(segment.frames)
        if first:
            segment.start = self.advance
        self.realign_offset = self.misplaced_offset
        self.misplaced_offset = None
        self.position = 0

        previous = segment.frames[-1] if segment.frames else None
        in_ramp = previous is not None and 1 <= previous.step <= 3
        switched = False
        if first:
            # Dwell 0 plays only if it is ready at the first marker
            self.dwell, self.muted = 0, not self.ready[0]
            step = 0
        elif flagged and self.armed and not in_ramp:
            self.old_dwell, self.old_muted = self.dwell, self.muted
            self.dwell = 0 if self.dwell >= self.last_dwell else self.dwell + 1
            self.muted = not self.ready[self.dwell]
            if self.muted:
                self.count("UNREADY_SWITCH", self.advance)
            self.armed = False
            switched = True
            step = 1
        else:
            step = previous.step + 1 if in_ramp else 0

        slot = index % 4
        self.written[slot] = True
        segment.frames.append(Frame(index, self.advance, slot, self.dwell, self.muted, step,
                                    self.old_dwell, self.old_muted, switched, flagged))

    def close_frame(self):
        frame = self.segment.frames[-1]
        if self.timing_only:
            return
        new_words = self.read_dwell(frame.dwell, frame.start)
        # The old dwell is not read in ramp step 4, where its weight is zero
        old_words = self.read_dwell(frame.old_dwell, frame.start) if 1 <= frame.step <= 3 else None

        bins = []
        for word in range(16):
            new_data, new_state = new_words[word]
            new_entries = plan_entries(new_data)
            if old_words:
                old_data, old_state = old_words[word]
                old_entries = plan_entries(old_data)
            for entry in range(4):
                source, new_gain = new_entries[entry]
                old_gain = 0
                if old_words and not frame.old_muted and old_state != UNCORRECTABLE:
                    old_source, candidate = old_entries[entry]
                    if old_source == source:
                        old_gain = candidate
                if frame.muted or new_state == UNCORRECTABLE:
                    gain_weight = 0
                else:
                    gain_weight = weight(old_gain, new_gain, frame.step)
                sample = self.buffer[frame.slot][source]
                if sample is None:
                    raise ModelError(f"frame {frame.index} reads subchannel {source} never written")
                bins.append(apply_gain(sample, gain_weight))
        frame.samples = ifft(bins)

    def read_dwell(self, dwell, start):
        words = []
        for word in range(16):
            stored = self.plan[16 * dwell + word]
            if stored is None:
                raise ModelError(f"plan word {16 * dwell + word} read before it is written")
            data, state = secded_decode(stored)
            stamp = start + PLAN_READ_OFFSET + 4 * word
            if state == CORRECTED:
                self.count("CORRECTED", stamp)
            elif state == UNCORRECTABLE:
                self.count("UNCORRECTABLE", stamp)
            words.append((data, state))
        return words

    # Strobe

    def strobe(self):
        if self.armed:
            self.count("STROBE_MERGED", self.advance)
        else:
            self.armed = True

    # Delay lines

    def line_of(self, index):
        return (index + 1) % LINES

    def inject_at(self, time):
        value = 0
        for stamp, setting in self.parity_history:
            if stamp <= time:
                value = setting
        return value

    def parity_bad(self, segment, frame, sample):
        time = segment.frames[frame].start + LINE_WRITE_OFFSET + bitrev6(sample)
        return self.inject_at(time) >> self.line_of(frame) & 1 == 1

    def parity_reads(self, time):
        stamps = []
        segment = self.segment
        if segment.start is None:
            return stamps
        for frame in segment.frames:
            for sample in range(FRAME):
                stamp = frame.start + LINE_READ_OFFSET + sample
                if stamp > time:
                    break
                for age in range(TAPS):
                    source = frame.index - age
                    if source >= 0 and self.parity_bad(segment, source, sample):
                        stamps.append(stamp)
        return stamps

    # Plan table and registers

    def in_progress(self, time):
        dwells = set()
        for frame in self.segment.frames:
            if frame.start <= time < frame.start + FRAME_READ_END:
                dwells.add(frame.dwell)
                if frame.step:
                    dwells.add(frame.old_dwell)
        return dwells

    def status_register(self, time):
        frames = [frame for frame in self.segment.frames if frame.start <= time]
        if not frames:
            return self.armed << 7
        frame = frames[-1]
        return frame.dwell | frame.step << 4 | self.armed << 7 | 1 << 8

    def register_read(self, address, time):
        if address == 0x00:
            return IDENT
        if address == 0x01:
            return self.last_dwell
        if address == 0x02:
            return self.status_register(time)
        if address == 0x03:
            return sum(1 << dwell for dwell in range(16) if self.ready[dwell])
        if address == 0x04:
            return self.inject_mask & 0xFFFFFFFF
        if address == 0x05:
            return self.inject_mask >> 32
        if address == 0x06:
            return self.parity_inject
        if address in COUNTERS:
            return self.counter_value(COUNTERS[address], time)
        return None

    def register_write(self, address, value, time):
        if address == 0x01:
            self.last_dwell = value & 0xF
        elif address == 0x04:
            self.inject_mask = self.inject_mask & ~0xFFFFFFFF | value & 0xFFFFFFFF
        elif address == 0x05:
            self.inject_mask = self.inject_mask & 0xFFFFFFFF | (value & 0xFFFFFFFF) << 32
        elif address == 0x06:
            self.parity_inject = value & ((1 << LINES) - 1)
            self.parity_history.append((time, self.parity_inject))
        elif address in COUNTERS:
            self.cleared[COUNTERS[address]] = time
        else:
            return False
        return True

    def execute(self, packet, time):
        command, address, data = packet.command, packet.address, packet.data
        if command == NOOP:
            return Outcome(False, 0)
        if command == REGISTER_WRITE:
            done = self.register_write(address, data & 0xFFFFFFFF, time)
            return Outcome(not done, 0)
        if command == REGISTER_READ:
            value = self.register_read(address, time)
            return Outcome(True, 0) if value is None else Outcome(False, value)
        if command == PLAN_WRITE:
            dwell = address >> 4
            if dwell in self.in_progress(time):
                self.count("REFUSED_WRITE", time)
                self.masks[dwell] = 0
                return Outcome(True, 0)
            self.plan[address] = secded_encode(data) ^ self.inject_mask
            self.masks[dwell] |= 1 << (address & 0xF)
            self.ready[dwell] = False
            return Outcome(False, 0)
        if command == PLAN_READ:
            stored = self.plan[address]
            if stored is None:
                raise ModelError(f"ring reads plan word {address} never written")
            return Outcome(False, stored)
        if command == COMMIT:
            dwell = address & 0xF
            if dwell in self.in_progress(time) or self.masks[dwell] != 0xFFFF:
                return Outcome(True, 0)
            self.ready[dwell] = True
            self.masks[dwell] = 0
            return Outcome(False, 0)
        return Outcome(True, 0)

    # Outputs

    def segment_outputs(self, segment):
        samples = []
        if segment.start is None:
            return samples
        for frame in segment.frames:
            if frame.samples is None:
                break
            for sample in range(FRAME):
                if segment.limit is not None and \
                        segment.start + LATENCY + FRAME * frame.index + sample > segment.limit:
                    return samples
                taps = []
                for age in range(TAPS):
                    source = frame.index - age
                    if source < 0:
                        continue
                    if self.parity_bad(segment, source, sample):
                        continue
                    value = segment.frames[source].samples[sample]
                    taps.append((PROTOTYPE[FRAME * age + sample], value))
                samples.append(pack_output(filter_sample(taps)))
        return samples


def run(words, events, effects, executed=None, timing_only=False):
    """Run the slice over the words and their events.

    effects gives, for each ring packet with hop count 0, the word after which it acts
    (None before the first word), and executed drops an undetermined packet when False.
    """
    model = Slice(timing_only)
    executed = executed or {}
    by_word = {}
    strobes = {}
    for number, (trigger, kind, payload) in enumerate(events):
        if kind == "packet" and payload.hops == 0:
            target = effects.get(number)
            by_word.setdefault(target, []).append(number)
        elif kind == "strobe":
            # A strobe after word k is seen from word k + 2 on
            strobes.setdefault(trigger + 1, []).append(number)
        else:
            by_word.setdefault(trigger, []).append(number)

    def act(number):
        trigger, kind, payload = events[number]
        if kind == "packet":
            if not executed.get(number, True):
                model.outcomes[number] = None
                return
            model.outcomes[number] = model.execute(payload, model.advance - 1)
        elif kind == "reset_sample":
            model.segment.limit = model.advance + 8
            model.reset_sample_domain(trigger + 1)
        elif kind == "reset_ring":
            model.reset_ring_domain()

    for number in by_word.get(None, []):
        act(number)
    for index, word in enumerate(words):
        model.accept(word)
        for number in strobes.get(index, []):
            model.strobe()
        for number in sorted(by_word.get(index, [])):
            act(number)

    # The last advance takes the last word, and the output skid then drains
    model.segment.limit = model.advance + 1
    return model
