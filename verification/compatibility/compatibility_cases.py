#!/usr/bin/env python3
"""Ring compatibility cases of release 3.0"""

import argparse
import pathlib
import sys

sys.dont_write_bytecode = True

ALL_ONES = (1 << 64) - 1

# Register addresses and commands that release 3.0 adds
LAST_DWELL = 0x07
READY_HIGH = 0x08
PLAN_WRITE_HIGH = 0x6
PLAN_READ_HIGH = 0x7
COMMIT_HIGH = 0x8


class Intents:
    """Outcomes that a case is built to show, each of which the testbench must compare"""

    def __init__(self, case):
        self.case = case
        self.wanted = {}

    def packet(self, trigger, command, address=0, data=0, refused=False, value=0, note="packet"):
        number = self.case.packet(trigger, command, address, data)
        self.wanted[id(self.case.events[number][2])] = (refused, value, note)

        # Let the request complete before the next addressed packet collects it
        self.case.spacer(trigger)
        return number

    def check(self, lines):
        problems = []
        events = self.case.events
        for number, (_, kind, payload) in enumerate(events):
            if kind != "packet" or id(payload) not in self.wanted:
                continue
            refused, value, note = self.wanted[id(payload)]
            where = f"{self.case.name}: {note} (event {number})"
            if self.case.candidates.get(number) != {(refused, value)}:
                problems.append(f"{where} gives {sorted(self.case.candidates.get(number, []))} in the model, "
                                f"not {'refused' if refused else 'done'} with {value:#x}")
                continue

            # Find the packet that carries the outcome out
            collector = next((later for later in range(number + 1, len(events))
                              if events[later][1].startswith("reset")
                              or events[later][1] == "packet" and events[later][2].hops == 0), None)
            if collector is None or events[collector][1] != "packet":
                problems.append(f"{where} is never collected")
                continue
            line = int(lines[collector], 16)
            status, mask, data, compare = line >> 72 & 0xF, line >> 68 & 0xF, line >> 4 & ALL_ONES, line & 1
            if not (compare and mask & 0x2 and (status >> 1 & 1) == refused and data == value):
                problems.append(f"{where} is not compared by the testbench at event {collector}")
        return problems


def stored_word(model, entries):
    return model.secded_encode(model.plan_data(entries))


def write_dwell(case, model, trigger, dwell, entries, high_bits=None):
    """Plan writes of one dwell with bits 63:56 set, to the word's own check bits unless given"""
    for word in range(16):
        data = model.plan_data(entries[4 * word:4 * word + 4])
        top = model.secded_encode(data) >> 56 if high_bits is None else high_bits
        case.packet(trigger, model.PLAN_WRITE, 16 * dwell + word, data | top << 56)


def case_ignored_bits(cases, model):
    """A 2.x host that sets every bit that 2.4 ignores"""
    case = cases.Case("ignored_bits", 3001, "Bits that 2.4 ignores, set by a 2.x host")
    intents = Intents(case)
    plans = [cases.plan_identity(128)]
    for dwell in range(1, 4):
        plans.append(cases.plan_mixed(case.random, plans[-1], 0.5))
    rewrite = cases.plan_mixed(case.random, plans[1], 0.3)
    other_bits = {1: 0x5A, 2: 0xFF, 3: 0x80}

    # Register writes with data above the field, reads with data set
    intents.packet(None, model.REGISTER_WRITE, 0x01, 0xA5A5A5A5_FFFFFFF3, note="CONTROL write of 0xFFFFFFF3")
    intents.packet(None, model.REGISTER_READ, 0x01, ALL_ONES, value=3, note="CONTROL read")
    intents.packet(None, model.REGISTER_WRITE, 0x04, 0xFFFFFFFF_00000400, note="INJECT_LOW write")
    intents.packet(None, model.REGISTER_READ, 0x04, ALL_ONES, value=0x400, note="INJECT_LOW read")
    intents.packet(None, model.REGISTER_WRITE, 0x04, 0xC3C3C3C3_00000000, note="INJECT_LOW clear")
    intents.packet(None, model.REGISTER_WRITE, 0x05, 0xFFFFFFFF_00000000, note="INJECT_HIGH write")
    intents.packet(None, model.REGISTER_READ, 0x05, 0x12345678_9ABCDEF0, value=0, note="INJECT_HIGH read")
    intents.packet(None, model.REGISTER_WRITE, 0x06, 0xFFFFFFFF_FFFFFFE0, note="PARITY_INJECT write")
    intents.packet(None, model.REGISTER_READ, 0x06, ALL_ONES, value=0, note="PARITY_INJECT read")
    for address in (0x00, 0x02, 0x03):
        intents.packet(None, model.REGISTER_WRITE, address, ALL_ONES, refused=True,
                       note=f"write to read-only {address:#04x}")
    intents.packet(None, model.REGISTER_WRITE, 0x16, ALL_ONES, note="REFUSED_WRITE clear")
    for command in (0x9, 0xF):
        intents.packet(None, command, 0x12, ALL_ONES, refused=True, note=f"command {command:#x}")
    intents.packet(None, model.NOOP, 0xFF, ALL_ONES, note="no-operation with data")

    # Write dwell 0 back with its check bits, the others with other values in bits 63:56
    write_dwell(case, model, None, 0, plans[0])
    for dwell in range(1, 4):
        write_dwell(case, model, None, dwell, plans[dwell], other_bits[dwell])

    # Commit with address bits 7:4 set, dwell 2 as 0x12
    for dwell, address in ((0, 0xF0), (1, 0x51), (2, 0x12), (3, 0xA3)):
        intents.packet(None, model.COMMIT, address, ALL_ONES, note=f"commit of dwell {dwell} as {address:#04x}")
    intents.packet(None, model.REGISTER_READ, 0x03, ALL_ONES, value=0xF, note="READY read")
    intents.packet(None, model.PLAN_READ, 0x25, ALL_ONES, value=stored_word(model, plans[2][20:24]),
                   note="plan read of word 0x25")
    intents.packet(None, model.REGISTER_READ, 0x02, ALL_ONES, value=0, note="STATUS read")
    case.filler(24)

    # Switch 0 to 1, 2 and 3, back to 0 by last_dwell 3, then to 1 and back to 0 by last_dwell 1
    switches = [10, 20, 30, 40, 100, 110]
    case.frames_until(120, shuffle=True)
    for frame in switches:
        case.words[case.frames[frame]] |= 1 << 30
        case.strobe(case.frames[frame] - 30)
    case.frame()
    frames = case.frames

    # Refuse a plan write into dwell 0 while it plays, with check bits set, and a commit of it as 0xE0
    data = model.plan_data(plans[1][0:4])
    trigger = frames[3]
    intents.packet(trigger, model.PLAN_WRITE, 0x07, data | 0x96 << 56, refused=True,
                   note="plan write to dwell 0 in progress")
    trigger += cases.SPACING
    intents.packet(trigger, model.COMMIT, 0xE0, ALL_ONES, refused=True, note="commit of dwell 0 in progress as 0xe0")
    trigger += cases.SPACING
    intents.packet(trigger, model.REGISTER_READ, 0x16, ALL_ONES, value=1, note="REFUSED_WRITE read")
    trigger += cases.SPACING
    intents.packet(trigger, model.REGISTER_READ, 0x03, ALL_ONES, value=0xF, note="READY read in traffic")

    # Write dwell 1 back with a new plan once it is left, and commit it as 0x31 before it plays again. The
    # packets run back to back for about 55 frames.
    first = len(case.events)
    write_dwell(case, model, frames[26], 1, rewrite)
    intents.packet(frames[26], model.COMMIT, 0x31, ALL_ONES, note="commit of dwell 1 as 0x31")
    intents.packet(frames[26], model.REGISTER_READ, 0x03, ALL_ONES, value=0xF, note="READY read after the rewrite")

    # Lower last_dwell to 1 once dwell 3 is left, with bit 4 set in the write
    intents.packet(frames[44], model.REGISTER_WRITE, 0x01, 0x00000000_FFFFFFF1, note="CONTROL write of 0xFFFFFFF1")
    case.before_frame(range(first, len(case.events)), switches[4])
    intents.packet(frames[44], model.REGISTER_READ, 0x01, 0x1F, value=1, note="CONTROL read")

    # Read registers and counters once the stream has stopped
    trigger = len(case.words) - 1
    finals = [(0x03, 0xF, "READY"), (0x01, 1, "CONTROL"), (0x16, 1, "REFUSED_WRITE"), (0x17, 0, "UNREADY_SWITCH"),
              (0x10, 0, "CORRECTED"), (0x11, 0, "UNCORRECTABLE"), (0x12, 0, "PARITY"), (0x02, 0x100, "STATUS")]
    for address, value, name in finals:
        intents.packet(trigger, model.REGISTER_READ, address, ALL_ONES, value=value, note=f"final {name} read")
    case.packet(trigger, model.NOOP, 0, ALL_ONES)
    return case, intents


def case_new_commands(cases, model):
    """Commands and registers of release 3.0, which a 2.x slice refuses"""
    case = cases.Case("new_commands", 3002, "Commands and registers of 3.0 refused by 2.4")
    intents = Intents(case)
    plans = [cases.plan_identity(120)]
    for dwell in range(1, 3):
        plans.append(cases.plan_mixed(case.random, plans[-1], 0.5))
    word_five = stored_word(model, plans[0][20:24])

    # Plan of three dwells, dwell 2 written but never committed
    intents.packet(None, model.REGISTER_WRITE, 0x01, 2, note="CONTROL write")
    case.write_dwell(None, 0, plans[0])
    case.write_dwell(None, 1, plans[1])
    case.write_dwell(None, 2, plans[2], commit=False)

    # Send each new command and register before traffic
    requests = [
        (COMMIT_HIGH, 0x02, ALL_ONES, "bank-1 commit of 0x02"),
        (COMMIT_HIGH, 0x12, 0, "bank-1 commit of 0x12"),
        (PLAN_WRITE_HIGH, 0x05, model.plan_data(plans[2][0:4]), "bank-1 plan write of 0x05"),
        (PLAN_WRITE_HIGH, 0x15, model.plan_data(plans[2][4:8]), "bank-1 plan write of 0x15"),
        (PLAN_READ_HIGH, 0x05, 0, "bank-1 plan read of 0x05"),
        (model.REGISTER_WRITE, LAST_DWELL, 0x1F, "LAST_DWELL write"),
        (model.REGISTER_READ, LAST_DWELL, 0, "LAST_DWELL read"),
        (model.REGISTER_WRITE, READY_HIGH, 0xFFFF, "READY_HIGH write"),
        (model.REGISTER_READ, READY_HIGH, 0, "READY_HIGH read"),
    ]
    for command, address, data, note in requests:
        intents.packet(None, command, address, data, refused=True, note=note)
    intents.packet(None, model.REGISTER_READ, 0x03, value=0x3, note="READY read")
    intents.packet(None, model.PLAN_READ, 0x05, value=word_five, note="plan read of 0x05")
    intents.packet(None, model.REGISTER_READ, 0x01, value=2, note="CONTROL read")
    case.filler(20)

    # Switch 0 to 1, 1 to 2 (never committed, so muted), then back to 0 by last_dwell 2
    switches = [10, 24, 48]
    case.frames_until(58, shuffle=True)
    for frame in switches:
        case.words[case.frames[frame]] |= 1 << 30
        case.strobe(case.frames[frame] - 30)
    case.frame()
    frames = case.frames

    # Send them again in traffic, the bank-1 commit of dwell 2 before the switch into it, and a bank-1 plan
    # write aimed at dwell 0 while it plays
    trigger = frames[2]
    in_traffic = [requests[0], (PLAN_WRITE_HIGH, 0x03, model.plan_data(plans[1][0:4]), "bank-1 plan write of 0x03")]
    for position, (command, address, data, note) in enumerate(in_traffic + requests[1:]):
        number = intents.packet(trigger, command, address, data, refused=True, note=f"{note} in traffic")
        if position == 0:
            case.before_frame([number], switches[1])
        trigger += cases.SPACING
    intents.packet(trigger, model.REGISTER_READ, 0x03, value=0x3, note="READY read in traffic")

    # Read registers, counters and the plan word once the stream has stopped
    trigger = len(case.words) - 1
    finals = [(0x03, 0x3, "READY"), (0x01, 2, "CONTROL"), (0x16, 0, "REFUSED_WRITE"), (0x17, 1, "UNREADY_SWITCH"),
              (0x02, 0x100, "STATUS")]
    for address, value, name in finals:
        intents.packet(trigger, model.REGISTER_READ, address, value=value, note=f"final {name} read")
    intents.packet(trigger, model.PLAN_READ, 0x05, value=word_five, note="final plan read of 0x05")
    case.packet(trigger, model.NOOP)
    return case, intents


BUILDERS = {"ignored_bits": case_ignored_bits, "new_commands": case_new_commands}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="2.4's built source folder, whose model is used")
    parser.add_argument("out", type=pathlib.Path, help="folder that receives one folder a case")
    parser.add_argument("--sample-period-ns", type=float, default=6.4)
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()

    # Import 2.4's model and case writer from its own tree
    model_folder = arguments.source.absolute() / "model"
    if not (model_folder / "gannet_sfb_model.py").is_file() or not (model_folder / "make_cases.py").is_file():
        print(f"compatibility_cases: no 2.4 model in {model_folder}")
        print("compatibility_cases: FAIL")
        return 1
    sys.path.insert(0, str(model_folder))
    import gannet_sfb_model as model
    import make_cases as cases

    cases.RING = cases.RING_PERIOD / arguments.sample_period_ns
    print(f"compatibility_cases: model from {model_folder}, clk period {arguments.sample_period_ns} ns")

    problems = []
    for name in arguments.cases:
        print(f"compatibility_cases: {name}", flush=True)
        try:
            case, intents = BUILDERS[name](cases, model)
            counts = cases.write_case(case, arguments.out / name)
            lines = cases.expectations(case)
        except (cases.CaseError, model.ModelError) as error:
            problems.append(f"{name}: {error}")
            continue
        switch = "none" if counts[3] == 0xFFFFFFFF else counts[3]
        print(f"  {counts[0]} words, {counts[1]} samples, {counts[2]} events, first switch at {switch}, "
              f"about {case.cycles} cycles", flush=True)
        problems += intents.check(lines)

    for problem in problems:
        print(f"compatibility_cases: {problem}")
    print(f"compatibility_cases: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
