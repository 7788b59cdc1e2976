#!/usr/bin/env python3
"""Ring compatibility cases of release 4.0"""

import argparse
import importlib.util
import pathlib
import sys

sys.dont_write_bytecode = True

ALL_ONES = (1 << 64) - 1
REGISTER_WRITE = 0x1
REGISTER_READ = 0x2
PARITY_INJECT = 0x06
CASES = ["workload", "stalls", "ring", "errors", "framing", "ramp", "reset_sample", "reset_ring", "ring_stall",
         "saturated"]
EXTRA = "parity_inject_all_ones"


def import_writer(writer, model_source):
    """The case writer of one tree over the model and tables of another"""
    sys.path.insert(0, str(model_source.absolute() / "model"))
    import gannet_sfb_model as model
    spec = importlib.util.spec_from_file_location("make_cases", writer.absolute() / "model" / "make_cases.py")
    cases = importlib.util.module_from_spec(spec)
    sys.modules["make_cases"] = cases
    spec.loader.exec_module(cases)
    return cases, model


def collector(case, number):
    """Event that carries the response of a packet out, or None"""
    for later in range(number + 1, len(case.events)):
        kind, payload = case.events[later][1], case.events[later][2]
        if kind.startswith("reset"):
            return None
        if kind == "packet" and payload.hops == 0:
            return later
    return None


def case_parity_inject_all_ones(cases, model):
    """PARITY_INJECT written with all ones and read back before traffic, then cleared"""
    case = cases.Case(EXTRA, 4001, "PARITY_INJECT written with all ones and read back")
    wanted = []

    def request(command, address, data=0, value=None):
        number = case.packet(None, command, address, data)
        case.spacer(None)
        if value is not None:
            wanted.append((case.events[number][2], value))

    request(REGISTER_WRITE, PARITY_INJECT, ALL_ONES)
    request(REGISTER_READ, PARITY_INJECT, value=(1 << model.LINES) - 1)
    request(REGISTER_WRITE, PARITY_INJECT, 0)
    request(REGISTER_READ, PARITY_INJECT, value=0)
    request(REGISTER_READ, 0x12, value=0)
    case.packet(None, model.NOOP)

    # A plan and a few frames, so that the run also delivers samples
    case.write_dwell(None, 0, cases.plan_identity(128))
    case.filler(8)
    for _ in range(12):
        case.frame(shuffle=True)
    case.frame()
    trigger = len(case.words) - 1
    number = case.packet(trigger, REGISTER_READ, 0x12)
    wanted.append((case.events[number][2], 0))
    case.packet(trigger, model.NOOP)
    return case, wanted


def confirm(case, wanted, lines):
    """Each read gives its value in the model, and the testbench compares it"""
    problems = []
    for payload, value in wanted:
        number = next(index for index, event in enumerate(case.events) if event[2] is payload)
        if case.candidates.get(number) != {(False, value)}:
            problems.append(f"{case.name}: read of {payload.address:#04x} gives {case.candidates.get(number)} in the "
                            f"model, not {value:#x}")
            continue
        later = collector(case, number)
        line = int(lines[later], 16) if later is not None else 0
        if not (line & 1 and line >> 68 & 0x2 and line >> 4 & ALL_ONES == value):
            problems.append(f"{case.name}: read of {payload.address:#04x} is not compared by the testbench")
    return problems


def regenerate(arguments):
    cases, model = import_writer(arguments.writer, arguments.model)
    cases.RING = cases.RING_PERIOD / arguments.sample_period_ns
    print(f"compatibility_cases: writer of {arguments.writer}, model of {model.TAPS} taps from {arguments.model}, "
          f"clk period {arguments.sample_period_ns} ns")
    problems = []
    for name in arguments.cases:
        print(f"compatibility_cases: {name}", flush=True)
        try:
            if name == EXTRA:
                case, wanted = case_parity_inject_all_ones(cases, model)
            else:
                case, wanted = getattr(cases, f"case_{name}")(), []
            counts = cases.write_case(case, arguments.out / name)
            problems += confirm(case, wanted, cases.expectations(case))
        except (cases.CaseError, model.ModelError, AttributeError) as error:
            problems.append(f"{name}: {error}")
            continue
        print(f"  {counts[0]} words, {counts[1]} samples, {counts[2]} events, about {case.cycles} cycles", flush=True)
    return problems


def fields(line):
    field = int(line, 16)
    return field >> 76, field & (1 << 76) - 1, field >> 156 & 0xF


def retargeted(old, new):
    """A PARITY_INJECT write whose data alone differs"""
    old_request, _, kind = fields(old)
    new_request, _, _ = fields(new)
    command, address = old_request >> 72 & 0xF, old_request >> 64 & 0xFF
    return (kind == 2 and command == REGISTER_WRITE and address == PARITY_INJECT
            and old_request >> 64 == new_request >> 64)


def merge(arguments):
    """Inputs and ring expectations of the old cases, samples of the new model"""
    problems = []
    print(f"compatibility_cases: words and ring expectations from {arguments.old}")
    print(f"compatibility_cases: samples from {arguments.new}")
    for name in arguments.cases:
        old, new, target = arguments.old / name, arguments.new / name, arguments.out / name
        missing = [str(folder / item) for folder in (old, new) for item in ("in.hex", "events.hex", "out.hex",
                                                                            "counts.hex")
                   if not (folder / item).is_file()]
        if missing:
            problems.append(f"{name}: missing {missing}")
            continue
        if (old / "in.hex").read_bytes() != (new / "in.hex").read_bytes():
            problems.append(f"{name}: the writer gives other input words with the new model")
            continue
        old_counts = (old / "counts.hex").read_text().split()
        new_counts = (new / "counts.hex").read_text().split()
        if old_counts != new_counts:
            problems.append(f"{name}: counts {old_counts} become {new_counts} with the new model")
            continue
        old_events = (old / "events.hex").read_text().split()
        new_events = (new / "events.hex").read_text().split()
        if len(old_events) != len(new_events):
            problems.append(f"{name}: {len(old_events)} events become {len(new_events)} with the new model")
            continue

        # Keep every old line. Take the new line only for a parity write that the writer aims at another line,
        # and only where its expected response is the old one.
        events = []
        changed = 0
        for number, (old_line, new_line) in enumerate(zip(old_events, new_events)):
            if fields(old_line)[0] == fields(new_line)[0]:
                events.append(old_line)
            elif retargeted(old_line, new_line) and fields(old_line)[1] == fields(new_line)[1]:
                events.append(new_line)
                changed += 1
            else:
                problems.append(f"{name}: event {number} requests {old_line} with the old model and {new_line} "
                                f"with the new")
                break
        target.mkdir(parents=True, exist_ok=True)
        (target / "in.hex").write_bytes((old / "in.hex").read_bytes())
        (target / "counts.hex").write_bytes((new / "counts.hex").read_bytes())
        (target / "out.hex").write_bytes((new / "out.hex").read_bytes())
        (target / "events.hex").write_text("".join(f"{line}\n" for line in events))
        note = f", {changed} PARITY_INJECT writes aimed at the line that the same frame fills" if changed else ""
        print(f"compatibility_cases: {name}: {len(events)} events{note}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("regenerate", help="write cases with one tree's writer and another's model")
    writing.add_argument("writer", type=pathlib.Path, help="source tree whose make_cases.py builds the cases")
    writing.add_argument("model", type=pathlib.Path, help="source tree whose model gives the expectations")
    writing.add_argument("out", type=pathlib.Path)
    writing.add_argument("--sample-period-ns", type=float, default=6.4)
    writing.add_argument("cases", nargs="*", default=CASES + [EXTRA])
    merging = commands.add_parser("merge", help="old words and ring expectations with new samples")
    merging.add_argument("old", type=pathlib.Path, help="cases of the old model")
    merging.add_argument("new", type=pathlib.Path, help="the same cases written with the new model")
    merging.add_argument("out", type=pathlib.Path)
    merging.add_argument("cases", nargs="*", default=CASES + [EXTRA])
    arguments = parser.parse_args()

    problems = regenerate(arguments) if arguments.command == "regenerate" else merge(arguments)
    for problem in problems:
        print(f"compatibility_cases: {problem}")
    print(f"compatibility_cases: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
