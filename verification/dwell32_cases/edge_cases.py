#!/usr/bin/env python3
"""Ring edge cases of release 3.0"""

import argparse
import pathlib
import sys

sys.dont_write_bytecode = True

ALL_ONES = (1 << 64) - 1

# Commands and registers, as the interface numbers them
REGISTER_WRITE = 0x1
REGISTER_READ = 0x2
PLAN_WRITE = 0x3
PLAN_READ = 0x4
COMMIT = 0x5
PLAN_WRITE_HIGH = 0x6
PLAN_READ_HIGH = 0x7
COMMIT_HIGH = 0x8
CONTROL = 0x01
STATUS = 0x02
READY = 0x03
LAST_DWELL = 0x07
READY_HIGH = 0x08
CORRECTED = 0x10
UNCORRECTABLE = 0x11
REFUSED_WRITE = 0x16
UNREADY_SWITCH = 0x17

# STATUS once a ramp is over: frame counter in sync, nothing armed, and bit 4 of the dwell at bit 9
SYNCED = 0x100

RULES = {
    1: "LAST_DWELL write with bits above 4",
    2: "plan read of a word with bit 63 injected",
    3: "bank-1 commit refused for an incomplete mask",
}


class Intents:
    """Outcomes that a case is built to show, each confirmed in the model and compared by the testbench"""

    def __init__(self, case, rule):
        self.case = case
        self.rule = rule
        self.wanted = {}
        self.problems = []

    def packet(self, trigger, command, address=0, data=0, refused=False, value=0, note="packet"):
        number = self.case.packet(trigger, command, address, data)
        self.wanted[id(self.case.events[number][2])] = (refused, value, note)

        # Let the request complete before the next addressed packet collects it
        self.case.spacer(trigger)
        return number

    def problem(self, text):
        self.problems.append(f"rule {self.rule} ({RULES[self.rule]}): {self.case.name}: {text}")

    def number_of(self, payload):
        # Events are sorted when the case is written, so find them by their packet
        return next(number for number, event in enumerate(self.case.events) if event[2] is payload)

    def check(self, lines):
        events = self.case.events
        for number, (_, kind, payload) in enumerate(events):
            if kind != "packet" or id(payload) not in self.wanted:
                continue
            refused, value, note = self.wanted[id(payload)]
            where = f"{note} (event {number})"
            if self.case.candidates.get(number) != {(refused, value)}:
                self.problem(f"{where} gives {sorted(self.case.candidates.get(number, []))} in the model, "
                             f"not {'refused' if refused else 'done'} with {value:#x}")
                continue

            # Find the packet that carries the outcome out
            collector = next((later for later in range(number + 1, len(events))
                              if events[later][1].startswith("reset")
                              or events[later][1] == "packet" and events[later][2].hops == 0), None)
            if collector is None or events[collector][1] != "packet":
                self.problem(f"{where} is never collected")
                continue
            line = int(lines[collector], 16)
            status, mask, data, compare = line >> 72 & 0xF, line >> 68 & 0xF, line >> 4 & ALL_ONES, line & 1
            if not (compare and mask & 0x2 and (status >> 1 & 1) == refused and data == value):
                self.problem(f"{where} is not compared by the testbench at event {collector}")


def replays(cases, model, case):
    """The model run of every ring timing that the case writer allows, with the effect word of each packet"""
    runs = []
    for effects, executed in cases.variant_schedules(case):
        runs.append((effects, model.run(case.words, case.events, effects, executed)))
    return runs


def acting_time(slice_model, effects, number):
    """Advance at which the model executes a packet, as its driver passes it"""
    word = effects.get(number)
    if word is None:
        return -1
    if word + 1 < len(slice_model.accepted_advance):
        return slice_model.accepted_advance[word + 1] - 1
    return slice_model.advance - 1


def switches_of(slice_model):
    return [(frame.old_dwell, frame.dwell, frame.muted) for frame in slice_model.segment.frames if frame.switched]


def stored(model, entries, mask=0):
    return model.secded_encode(model.plan_data(entries)) ^ mask


def climb(case, count, every=4):
    """Switch count times, one every few frames, and return the first frame of each new dwell"""
    first = len(case.frames)
    case.switches(count, every=every, shuffle=True)
    return [first + every * step for step in range(count)]


# Rule 1

def case_last_dwell_bits(cases, model):
    """LAST_DWELL written with bits above 4 set: last dwell 2 in bank 0, then 16 in bank 1"""
    case = cases.Case("last_dwell_bits", 3101, "LAST_DWELL writes with bits 63:5 set, wraps after 2 and after 16")
    intents = Intents(case, 1)
    base = cases.plan_identity(128)
    plans = {0: base}
    plans.update(cases.plan_chain(case.random, base, range(1, 18)))

    # Dwells 0 to 17 are ready, each with its own gains, so that a wrong wrap shows in the output
    case.write_plan(None, plans)

    # Last dwell 2 from data 0xffffffff_ffffffe2. Bit 5 kept would make it 34.
    intents.packet(None, REGISTER_WRITE, LAST_DWELL, ALL_ONES ^ 0x1D, note="LAST_DWELL write of 0xffffffff_ffffffe2")
    intents.packet(None, REGISTER_READ, LAST_DWELL, ALL_ONES, value=2, note="LAST_DWELL read after 0xe2")
    intents.packet(None, REGISTER_READ, CONTROL, ALL_ONES, value=2, note="CONTROL read after 0xe2")
    case.filler(24)

    # Wrap twice after dwell 2, then hold dwell 0 for 14 frames. A ring packet takes about three frames.
    for _ in range(4):
        case.frame(shuffle=True)
    climb(case, 6)
    hold = len(case.frames)
    for _ in range(14):
        case.frame(shuffle=True)
    trigger = case.frames[hold] + 32
    intents.packet(trigger, REGISTER_READ, STATUS, ALL_ONES, value=SYNCED, note="STATUS read after the wrap from 2")

    # Last dwell 16 from data 0x5a5a5a5a_fffffff0 before the next switch. Bit 5 alone would make it 48.
    write = intents.packet(trigger, REGISTER_WRITE, LAST_DWELL, 0x5A5A5A5A_FFFFFFF0,
                           note="LAST_DWELL write of 0x5a5a5a5a_fffffff0")
    case.before_frame([write], len(case.frames))
    intents.packet(trigger, REGISTER_READ, LAST_DWELL, ALL_ONES, value=16, note="LAST_DWELL read after 0xf0")
    intents.packet(trigger, REGISTER_READ, CONTROL, ALL_ONES, value=0, note="CONTROL read after 0xf0")

    # Climb to dwell 16, hold it, then wrap to dwell 0 and hold that
    climb(case, 15)
    sixteen = climb(case, 1, every=12)[0]
    wrap = climb(case, 1, every=12)[0]
    case.frame()
    intents.packet(case.frames[sixteen + 4] + 32, REGISTER_READ, STATUS, ALL_ONES, value=SYNCED | 1 << 9,
                   note="STATUS read in dwell 16")
    intents.packet(case.frames[wrap + 4] + 32, REGISTER_READ, STATUS, ALL_ONES, value=SYNCED,
                   note="STATUS read after the wrap from 16")

    # Registers once the stream has stopped
    trigger = len(case.words) - 1
    finals = [(LAST_DWELL, 16, "LAST_DWELL"), (CONTROL, 0, "CONTROL"), (UNREADY_SWITCH, 0, "UNREADY_SWITCH")]
    for address, value, name in finals:
        intents.packet(trigger, REGISTER_READ, address, value=value, note=f"final {name} read")
    case.packet(trigger, model.NOOP)

    # Dwells of the switches, by the wrap rule with last dwell 2 and then 16
    expected = [(0, 1), (1, 2), (2, 0)] * 2 + [(dwell, dwell + 1) for dwell in range(16)] + [(16, 0)]

    def confirm(runs):
        for variant, (_, slice_model) in enumerate(runs):
            taken = [(old, new) for old, new, _ in switches_of(slice_model)]
            if taken != expected:
                intents.problem(f"the model switches {taken} in timing variant {variant}, not {expected}")
                return

    return case, intents, confirm


# Rule 2

def case_bit63_read(cases, model):
    """Plan words with bit 63 injected in both banks, read back by the ring and by the pipeline"""
    case = cases.Case("bit63_read", 3102, "Plan reads of words with bit 63 injected, in both banks")
    intents = Intents(case, 2)
    base = cases.plan_identity(128)
    plans = {0: base}
    plans.update(cases.plan_chain(case.random, base, range(1, 18)))

    # Bit 63 alone in dwell 0 word 5 and dwell 16 word 9, bit 63 with one data error in dwell 1 word 6 and dwell 17
    # word 2. Only the data error may be counted.
    injected = {(0, 5): 1 << 63, (1, 6): 1 << 63 | 1 << 20, (16, 9): 1 << 63, (17, 2): 1 << 63 | 1 << 3}

    # Data bits 63:56 set, which a plan write ignores in either bank. Where the mask has bit 63 too, the stored
    # bit 63 is the mask's alone.
    high_data = {(2, 3): (0xFF, 0), (3, 12): (0x80, 1 << 63), (16, 14): (0x7F, 0), (17, 8): (0xA5, 1 << 63)}

    # Write the special words of a dwell first, then the rest of it and the commit
    special = [(place, 0, mask) for place, mask in injected.items()]
    special += [(place, top, mask) for place, (top, mask) in high_data.items()]
    for dwell in sorted({dwell for (dwell, _), _, _ in special}):
        own = [(word, top, mask) for (number, word), top, mask in special if number == dwell]
        for word, top, mask in own:
            case.inject(None, mask)
            if top:
                command = PLAN_WRITE_HIGH if dwell >= 16 else PLAN_WRITE
                data = model.plan_data(plans[dwell][4 * word:4 * word + 4]) | top << 56
                intents.packet(None, command, 16 * (dwell % 16) + word, data,
                               note=f"bank-{dwell // 16} plan write of dwell {dwell} word {word} "
                                    f"with data bits 63:56 at {top:#x}")
            else:
                case.write_dwell(None, dwell, plans[dwell], commit=False, words=[word])
        case.inject(None, 0)
        rest = [word for word in range(16) if word not in [word for word, _, _ in own]]
        case.write_dwell(None, dwell, plans[dwell], words=rest)
    case.write_plan(None, {dwell: plans[dwell] for dwell in plans if dwell not in (0, 1, 2, 3, 16, 17)})
    intents.packet(None, REGISTER_WRITE, LAST_DWELL, 17, note="LAST_DWELL write of 17")

    reads = []
    for (dwell, word), _, mask in special:
        command = PLAN_READ_HIGH if dwell >= 16 else PLAN_READ
        address = 16 * (dwell % 16) + word
        value = stored(model, plans[dwell][4 * word:4 * word + 4], mask)
        reads.append((command, address, value, f"bank-{dwell // 16} plan read of dwell {dwell} word {word}"))

    in_traffic = []

    def send_reads(trigger, when, bank=None):
        for command, address, value, note in reads:
            number = intents.packet(trigger, command, address, ALL_ONES, value=value, note=f"{note} {when}")
            if bank is not None:
                in_traffic.append((case.events[number][2], bank, f"{note} {when}"))

    send_reads(None, "before traffic")
    intents.packet(None, REGISTER_READ, CORRECTED, value=0, note="CORRECTED read before traffic")
    intents.packet(None, REGISTER_READ, UNCORRECTABLE, value=0, note="UNCORRECTABLE read before traffic")
    case.filler(20)

    # Dwell 0 for four frames, up through both banks to dwell 17 for 60 frames, then back to dwell 0
    for _ in range(4):
        case.frame(shuffle=True)
    starts = [0] + climb(case, 16) + climb(case, 1, every=60) + climb(case, 1, every=8)
    case.frame()
    last_frame = len(case.frames) - 1

    # The same reads while the pipeline reads bank 0 (dwells 1 to 13), and while it reads bank 1 (dwell 17). The
    # 16 packets of each group take about 48 frames.
    send_reads(case.frames[5], "while bank 0 plays", bank=0)
    send_reads(case.frames[starts[17] + 5], "while bank 1 plays", bank=1)

    # Every frame reads its own dwell, and ramp steps 1 to 3 also the dwell left. The last frame has made no
    # read when the stream stops.
    dwells = [0] + list(range(1, 18)) + [0]
    reads_of = {}
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else last_frame
        reads_of[dwells[index]] = reads_of.get(dwells[index], 0) + end - start
        if index + 1 < len(starts):
            reads_of[dwells[index]] += 3
    corrected = reads_of[1] + reads_of[17]

    trigger = len(case.words) - 1
    intents.packet(trigger, REGISTER_READ, CORRECTED, value=corrected,
                   note=f"final CORRECTED read ({reads_of[1]} reads of dwell 1, {reads_of[17]} of dwell 17)")
    intents.packet(trigger, REGISTER_READ, UNCORRECTABLE, value=0, note="final UNCORRECTABLE read")
    send_reads(trigger, "once the stream has stopped")
    case.packet(trigger, model.NOOP)

    def confirm(runs):
        for variant, (effects, slice_model) in enumerate(runs):
            muted = [new for _, new, mute in switches_of(slice_model) if mute]
            if muted:
                intents.problem(f"the model mutes dwells {muted} in timing variant {variant}")
                return

            # Each read in traffic must meet pipeline reads of its own bank alone
            for payload, bank, note in in_traffic:
                time = acting_time(slice_model, effects, intents.number_of(payload))
                dwells = slice_model.in_progress(time)
                if not dwells or any(dwell // 16 != bank for dwell in dwells):
                    intents.problem(f"{note} meets dwells {sorted(dwells)} in timing variant {variant}")

    return case, intents, confirm


# Rule 3

def case_incomplete_commit(cases, model):
    """Commits refused for an incomplete mask alone, in bank 1 and for comparison in bank 0"""
    case = cases.Case("incomplete_commit", 3103, "Bank-1 commits refused for an incomplete mask, later switches")
    intents = Intents(case, 3)
    base = cases.plan_identity(128)
    plans = {0: base}
    plans.update(cases.plan_chain(case.random, base, range(1, 19)))
    mask_only = []
    amid_bank1 = []

    def refused_commit(trigger, command, address, note, bank1_playing=False):
        number = intents.packet(trigger, command, address, ALL_ONES, refused=True, note=note)
        dwell = 16 * (command == COMMIT_HIGH) + (address & 0xF)
        mask_only.append((case.events[number][2], dwell, note))
        if bank1_playing:
            amid_bank1.append((case.events[number][2], dwell, note))

    intents.packet(None, REGISTER_WRITE, LAST_DWELL, 18, note="LAST_DWELL write of 18")

    # Every word is written and committed first, because the pipeline reads a muted dwell too
    case.write_plan(None, plans)
    intents.packet(None, REGISTER_READ, READY_HIGH, value=0x7, note="READY_HIGH read with dwells 16 to 18 committed")

    # Dwell 2 written again short of word 11 (bank 0)
    case.write_dwell(None, 2, plans[2], commit=False, words=[word for word in range(16) if word != 11])
    refused_commit(None, COMMIT, 0x02, "bank-0 commit of dwell 2 without word 11")

    # Dwell 16 written again short of word 7, committed also with address bits 7:4 set
    case.write_dwell(None, 16, plans[16], commit=False, words=[word for word in range(16) if word != 7])
    refused_commit(None, COMMIT_HIGH, 0x00, "bank-1 commit of dwell 16 without word 7")
    refused_commit(None, COMMIT_HIGH, 0xF0, "bank-1 commit of dwell 16 as 0xf0 without word 7")

    # Dwell 17 with one word written again
    case.write_dwell(None, 17, plans[17], commit=False, words=[4])
    refused_commit(None, COMMIT_HIGH, 0x01, "bank-1 commit of dwell 17 after a rewrite of word 4")

    # Dwell 18 short of word 13: refused, and accepted once word 13 completes the mask that the refusal kept
    case.write_dwell(None, 18, plans[18], commit=False, words=[word for word in range(16) if word != 13])
    refused_commit(None, COMMIT_HIGH, 0x02, "bank-1 commit of dwell 18 without word 13")
    case.write_dwell(None, 18, plans[18], commit=False, words=[13])
    intents.packet(None, COMMIT_HIGH, 0x02, ALL_ONES, note="bank-1 commit of dwell 18 with word 13 added")

    # Dwell 20 short of word 9. It lies above the last dwell, so it never plays and takes its commits in traffic.
    case.write_dwell(None, 20, base, commit=False, words=[word for word in range(16) if word != 9])

    ready_low = 0xFFFF & ~(1 << 2)
    ready_high = 1 << 2
    intents.packet(None, REGISTER_READ, READY, value=ready_low, note="READY read before traffic")
    intents.packet(None, REGISTER_READ, READY_HIGH, value=ready_high, note="READY_HIGH read before traffic")
    intents.packet(None, REGISTER_READ, REFUSED_WRITE, value=0, note="REFUSED_WRITE read before traffic")
    case.filler(20)

    # Dwell 0 for 28 frames, up through dwells 2, 16 and 17 (all muted) and 18, which plays for 28 frames, then back
    # to dwell 0
    for _ in range(28):
        case.frame(shuffle=True)
    starts = climb(case, 17) + climb(case, 1, every=28) + climb(case, 1, every=8)
    case.frame()

    # The refused commits again in traffic, while the pipeline reads dwell 0. The eight packets take about 24
    # frames.
    trigger = case.frames[1]
    for command, address, note in ((COMMIT, 0x02, "bank-0 commit of dwell 2"),
                                   (COMMIT_HIGH, 0x00, "bank-1 commit of dwell 16"),
                                   (COMMIT_HIGH, 0x01, "bank-1 commit of dwell 17")):
        refused_commit(trigger, command, address, f"{note} in traffic")
    intents.packet(trigger, REGISTER_READ, READY_HIGH, value=ready_high, note="READY_HIGH read in traffic")

    # Refused commits of dwells 17 and 20 while dwell 18 plays, once the ramp from dwell 17 has ended. Word 9 then
    # completes the mask of dwell 20, which the refusals kept, and its commit must be done.
    trigger = case.frames[starts[17] + 8]
    refused_commit(trigger, COMMIT_HIGH, 0x01, "bank-1 commit of dwell 17 while dwell 18 plays", True)
    refused_commit(trigger, COMMIT_HIGH, 0x04, "bank-1 commit of dwell 20 without word 9 while dwell 18 plays", True)
    refused_commit(trigger, COMMIT_HIGH, 0xF4, "bank-1 commit of dwell 20 as 0xf4 while dwell 18 plays", True)
    case.write_dwell(trigger, 20, base, commit=False, words=[9])
    intents.packet(trigger, COMMIT_HIGH, 0x04, ALL_ONES, note="bank-1 commit of dwell 20 with word 9 added")
    ready_high |= 1 << 4
    intents.packet(trigger, REGISTER_READ, READY_HIGH, value=ready_high, note="READY_HIGH read with dwell 20 committed")

    # Counters and ready bits once the stream has stopped
    trigger = len(case.words) - 1
    finals = [(UNREADY_SWITCH, 3, "UNREADY_SWITCH"), (REFUSED_WRITE, 0, "REFUSED_WRITE"), (READY, ready_low, "READY"),
              (READY_HIGH, ready_high, "READY_HIGH")]
    for address, value, name in finals:
        intents.packet(trigger, REGISTER_READ, address, value=value, note=f"final {name} read")
    case.packet(trigger, model.NOOP)

    unready = {2, 16, 17}
    expected = [(dwell, dwell + 1, dwell + 1 in unready) for dwell in range(18)] + [(18, 0, False)]

    def confirm(runs):
        for variant, (effects, slice_model) in enumerate(runs):
            # No refusal may also have the dwell in progress as its reason
            for payload, dwell, note in mask_only:
                number = intents.number_of(payload)
                time = acting_time(slice_model, effects, number)
                if dwell in slice_model.in_progress(time):
                    intents.problem(f"{note} meets dwell {dwell} in progress in timing variant {variant}")

            # Those sent while dwell 18 plays must meet another bank-1 dwell in progress
            for payload, dwell, note in amid_bank1:
                time = acting_time(slice_model, effects, intents.number_of(payload))
                others = [other for other in slice_model.in_progress(time) if other >= 16 and other != dwell]
                if not others:
                    intents.problem(f"{note} meets no other bank-1 dwell in progress in timing variant {variant}")
            taken = switches_of(slice_model)
            if taken != expected:
                intents.problem(f"the model switches {taken} in timing variant {variant}, not {expected}")
        if len(starts) != len(expected):
            intents.problem(f"the case has {len(starts)} switches, not {len(expected)}")

    return case, intents, confirm


BUILDERS = {
    "last_dwell_bits": (1, case_last_dwell_bits),
    "bit63_read": (2, case_bit63_read),
    "incomplete_commit": (3, case_incomplete_commit),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="3.0's built source folder, whose model is used")
    parser.add_argument("out", type=pathlib.Path, help="folder that receives one folder a case")
    parser.add_argument("--sample-period-ns", type=float, default=6.4)
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_intermixed_args()

    # Import 3.0's model and case writer from its own tree
    model_folder = arguments.source.absolute() / "model"
    if not (model_folder / "gannet_sfb_model.py").is_file() or not (model_folder / "make_cases.py").is_file():
        print(f"edge_cases: no 3.0 model in {model_folder}")
        print("edge_cases: FAIL")
        return 1
    sys.path.insert(0, str(model_folder))
    import gannet_sfb_model as model
    import make_cases as cases

    cases.RING = cases.RING_PERIOD / arguments.sample_period_ns
    print(f"edge_cases: model from {model_folder}, clk period {arguments.sample_period_ns} ns")

    problems = []
    for name in arguments.cases:
        if name not in BUILDERS:
            problems.append(f"{name}: no such case")
            continue
        print(f"edge_cases: {name}", flush=True)
        rule, builder = BUILDERS[name]
        try:
            case, intents, confirm = builder(cases, model)
            counts = cases.write_case(case, arguments.out / name)
            lines = cases.expectations(case)
            intents.check(lines)
            confirm(replays(cases, model, case))
        except (cases.CaseError, model.ModelError) as error:
            problems.append(f"rule {rule} ({RULES[rule]}): {name}: {error}")
            continue
        switch = "none" if counts[3] == 0xFFFFFFFF else counts[3]
        print(f"  {counts[0]} words, {counts[1]} samples, {counts[2]} events, first switch at {switch}, "
              f"about {case.cycles} cycles, {len(intents.wanted)} intended outcomes", flush=True)
        problems += intents.problems

    for problem in problems:
        print(f"edge_cases: {problem}")
    print(f"edge_cases: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
