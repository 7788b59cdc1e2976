#!/usr/bin/env python3
"""Five-tap coverage of the generated cases"""

import argparse
import json
import pathlib
import sys

sys.dont_write_bytecode = True

ALL_ONES = (1 << 64) - 1
REGISTER_READ = 0x2
REGISTER_WRITE = 0x1
PARITY_INJECT = 0x06
PARITY = 0x12
# The case writer places the ring packets of errors by their arrival, as in a run without stalls
STALL_FREE = ("errors",)
BANK_CASES = ("workload", "stalls", "ring", "errors", "ramp", "reset_sample", "reset_ring", "ring_stall")


class Report:
    def __init__(self):
        self.items = []

    def item(self, name, problems, facts):
        for fact in facts:
            print(f"coverage: {name}: {fact}")
        for problem in problems:
            print(f"coverage: {name}: {problem}")
        verdict = "FAIL" if problems else "PASS"
        print(f"coverage: {name} {verdict}", flush=True)
        self.items.append((name, verdict))


def load_case(cases, model, folder, name, stall_free):
    """Words and events of a written case, as the case writer held them before writing"""
    kinds = {number: kind for kind, number in cases.KINDS.items()}
    case = cases.Case(name, 0, "")
    case.stall_free = stall_free
    case.words = [int(line, 16) for line in (folder / "in.hex").read_text().split()]
    for line in (folder / "events.hex").read_text().split():
        field = int(line, 16)
        trigger = field >> 160
        kind = kinds[field >> 156 & 0xF]
        if kind == "packet":
            payload = model.Packet(field >> 152 & 0xF, field >> 148 & 0xF, field >> 140 & 0xFF, field >> 76 & ALL_ONES)
        elif kind.startswith("reset"):
            payload = field & 0xFFFFFFFF
        else:
            payload = None
        case.events.append((None if trigger == 0xFFFFFFFF else trigger, kind, payload))
    return case


def runs_of(cases, model, case):
    """The model run of every ring timing that the case writer allows"""
    cases.analyse(case)
    return [model.run(case.words, case.events, effects, executed)
            for effects, executed in cases.variant_schedules(case)]


def delivered(slice_model):
    """Frames of each segment whose 64 outputs all reach the DAC stream"""
    return [segment.frames[:len(slice_model.segment_outputs(segment)) // 64] for segment in slice_model.segments]


def nonzero(frame):
    return frame.samples is not None and any(sample != (0, 0) for sample in frame.samples)


def check_errors(model, slice_models, case):
    """Every line takes one whole frame with inverted parity in every ring timing, and PARITY is read after"""
    problems = []
    facts = []
    lines = model.LINES
    for variant, slice_model in enumerate(slice_models):
        segment = slice_model.segments[-1]
        whole = {}
        partial = {}
        for frame in delivered(slice_model)[-1]:
            bad = sum(slice_model.parity_bad(segment, frame.index, sample) for sample in range(64))
            line = slice_model.line_of(frame.index)
            if bad == 64:
                whole.setdefault(line, []).append(frame.index)
            elif bad:
                partial.setdefault(line, []).append((frame.index, bad))
        missing = [line for line in range(lines) if line not in whole]
        if missing:
            problems.append(f"timing variant {variant}: lines {missing} never take a whole frame with inverted "
                            f"parity (whole frames by line {whole}, partial {partial})")
        if partial:
            problems.append(f"timing variant {variant}: frames written with partly inverted parity {partial}")
        if variant == 0:
            facts.append("frames written with inverted parity, by line: "
                         + ", ".join(f"line {line} frame {whole[line]}" for line in sorted(whole)))
            counted = slice_model.counter_value("PARITY", slice_model.advance)
            facts.append(f"PARITY reaches {counted} in the model ({64 * model.TAPS} a frame at {model.TAPS} taps)")

    # The count must be read once the stream has stopped, and the testbench must compare it
    reads = [number for number, (trigger, kind, packet) in enumerate(case.events)
             if kind == "packet" and packet.hops == 0 and packet.command == REGISTER_READ and packet.address == PARITY]
    if not reads:
        problems.append("PARITY is never read")
    elif not compared(case, reads[-1]):
        problems.append(f"the PARITY read (event {reads[-1]}) is not compared by the testbench")
    return problems, facts


def compared(case, number):
    lines = case.lines
    events = case.events
    for later in range(number + 1, len(events)):
        kind, payload = events[later][1], events[later][2]
        if kind.startswith("reset"):
            return False
        if kind == "packet" and payload.hops == 0:
            line = lines[later]
            return bool(line & 1 and line >> 68 & 0x2)
    return False


def check_stalls(model, slice_model, stall_seeds):
    """Wraps of the rotation index from TAPS to 0 inside the traffic, and the runs that stall them"""
    problems = []
    facts = []
    frames = delivered(slice_model)[-1]
    wraps = [frame.index for frame in frames if frame.index > 0 and slice_model.line_of(frame.index) == 0]
    facts.append(f"{len(wraps)} wraps from line {model.TAPS} to line 0 in {len(frames)} delivered frames, "
                 f"the first at frame {wraps[0] if wraps else 'none'}")
    facts.append(f"runs with random stalls: seeds {stall_seeds}")
    if not wraps:
        problems.append(f"no frame takes the rotation from {model.TAPS} back to 0")
    if not stall_seeds:
        problems.append("no sign-off run of this case stalls")
    return problems, facts


def stale_lines(model, slice_model, old, new, frames):
    """Delivered samples after a sample reset that would differ if one line kept the frame written before it"""
    holder = {}
    for frame in old.frames:
        if frame.samples is not None:
            holder[slice_model.line_of(frame.index)] = frame
    differing = {}
    for frame in frames[:model.TAPS - 1]:
        for sample in range(64):
            fresh_taps = slice_model.filter_taps(new, frame, sample)
            fresh = model.filter_sample(fresh_taps)

            # Age 1 of frame 0 reads line 0, which the empty frame fills after every reset
            for age in range(frame.index + 2, model.TAPS):
                line = (slice_model.line_of(frame.index) - age) % model.LINES
                if line not in holder:
                    continue
                stale = fresh_taps + [(model.PROTOTYPE[64 * age + sample], holder[line].samples[sample])]
                differing[line] = differing.get(line, 0) + (model.filter_sample(stale) != fresh)
    return differing


def check_resets(model, slice_model, name):
    """Each sample reset comes with every line filled, and every stale line would show after it"""
    problems = []
    facts = []
    segments = slice_model.segments
    if len(segments) < 2:
        return [f"{name} has no sample reset"], facts
    frames_of = delivered(slice_model)
    for number, (old, new) in enumerate(zip(segments, segments[1:]), start=1):
        reset_time = old.limit - 8
        filled = [frame for frame in old.frames
                  if frame.samples is not None and frame.start + model.LINE_WRITE_OFFSET + 64 <= reset_time]
        held = {}
        for frame in filled:
            held[slice_model.line_of(frame.index)] = frame
        empty_lines = [line for line in range(model.LINES) if line not in held or not nonzero(held[line])]
        facts.append(f"reset {number} at advance {reset_time}, after {len(filled)} frames had filled their lines")
        if len(filled) < model.LINES or empty_lines:
            problems.append(f"reset {number} comes after {len(filled)} filled frames, with lines {empty_lines} "
                            f"empty or zero")

        # Frame 0 after the reset reads lines that only a kept frame could fill at ages 2 and above
        frames = frames_of[number]
        differing = stale_lines(model, slice_model, old, new, frames)
        facts.append(f"after reset {number}, {len(frames)} frames delivered; samples that a line keeping its frame "
                     f"would change, by line: {dict(sorted(differing.items()))}")
        unseen = [line for line, count in differing.items() if count == 0]
        if len(differing) < model.TAPS - 2 or unseen:
            problems.append(f"after reset {number} a line that kept its frame would not show in the compared "
                            f"outputs (lines checked {sorted(differing)}, unseen {unseen})")
    return problems, facts


def check_workload(model, slice_model):
    """The traffic window fills every line with signal and reads each at every age"""
    problems = []
    facts = []
    frames = [frame for segment in delivered(slice_model) for frame in segment]
    segment = slice_model.segments[-1]
    filled = {slice_model.line_of(frame.index) for frame in segment.frames if nonzero(frame)}
    pairs = set()
    for frame in delivered(slice_model)[-1]:
        for age in range(model.TAPS):
            source = frame.index - age
            if source >= 0 and nonzero(segment.frames[source]):
                pairs.add((slice_model.line_of(source), age))
    missing = [(line, age) for line in range(model.LINES) for age in range(model.TAPS) if (line, age) not in pairs]
    facts.append(f"{len(frames)} frames delivered, lines filled with signal {sorted(filled)}, "
                 f"{len(pairs)} of {model.LINES * model.TAPS} line and age pairs read")
    if len(filled) < model.LINES:
        problems.append(f"lines {sorted(set(range(model.LINES)) - filled)} are never filled with signal")
    if missing:
        problems.append(f"line and age pairs never read in the window: {missing}")
    return problems, facts


def check_banks(slice_models):
    problems = []
    facts = []
    for name, slice_model in slice_models.items():
        dwells = sorted({frame.dwell for segment in slice_model.segments for frame in segment.frames})
        banks = sorted({dwell // 16 for dwell in dwells})
        facts.append(f"{name} plays dwells {dwells[0]} to {dwells[-1]}, banks {banks}")
        if banks != [0, 1]:
            problems.append(f"{name} does not play dwells of both banks")
    return problems, facts


def request_fields(line):
    field = int(line, 16)
    if field >> 156 & 0xF == 2:
        return field >> 76
    return field


def check_kept(cases_folder, reference, names):
    """Inputs and requests of every case other than errors as in the reference, errors with parity writes added"""
    problems = []
    facts = []
    for name in names:
        ours, theirs = cases_folder / name, reference / name
        if not (theirs / "in.hex").is_file():
            problems.append(f"{name} is not in {reference}")
            continue
        if (ours / "in.hex").read_bytes() != (theirs / "in.hex").read_bytes():
            problems.append(f"{name}: the input words differ from the reference")
        mine = [request_fields(line) for line in (ours / "events.hex").read_text().split()]
        other = [request_fields(line) for line in (theirs / "events.hex").read_text().split()]
        if name != "errors":
            if mine != other:
                problems.append(f"{name}: the events differ from the reference")
            continue

        # Errors may add and change parity writes, and nothing else
        def kept(fields):
            return [field for field in fields if not (field >> 80 & 0xF == 2 and field >> 72 & 0xF == REGISTER_WRITE
                                                      and field >> 64 & 0xFF == PARITY_INJECT)]
        if kept(mine) != kept(other):
            problems.append("errors: events other than PARITY_INJECT writes differ from the reference")
        facts.append(f"errors: {len(mine) - len(kept(mine))} PARITY_INJECT writes, against "
                     f"{len(other) - len(kept(other))} in the reference")
    if not problems:
        facts.append(f"inputs and requests of {', '.join(names)} are the reference's")
    return problems, facts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="built source tree whose model runs the cases")
    parser.add_argument("design", type=pathlib.Path, help="design.json of the sign-off runs")
    parser.add_argument("--cases", type=pathlib.Path, help="cases folder (default SOURCE/tests/cases)")
    parser.add_argument("--reference", type=pathlib.Path, help="cases folder of the release before, to hold the "
                        "cases other than errors to")
    arguments = parser.parse_args()
    cases_folder = arguments.cases or arguments.source / "tests" / "cases"
    report = Report()

    # Model, case writer and runs
    model_folder = arguments.source.absolute() / "model"
    if not (model_folder / "gannet_sfb_model.py").is_file() or not (model_folder / "make_cases.py").is_file():
        print(f"coverage: no model in {model_folder}")
        print("coverage: FAIL")
        return 1
    sys.path.insert(0, str(model_folder))
    import gannet_sfb_model as model
    import make_cases as cases

    design = json.loads(arguments.design.read_text())
    period = design["clocks"][0]["period_ns"]
    cases.RING = cases.RING_PERIOD / period
    seeds = {}
    for entry in design["bench"]["plusargs"]:
        words = dict(word[1:].split("=", 1) for word in entry.split() if "=" in word)
        seeds.setdefault(words["case"], []).append(int(words.get("seed", 0)))
    print(f"coverage: model of {model.TAPS} taps ({model.LINES} lines) from {model_folder}")
    print(f"coverage: cases in {cases_folder}, clk period {period} ns, {len(design['bench']['plusargs'])} runs")

    needed = list(BANK_CASES) + ["saturated"]
    loaded = {}
    first_runs = {}
    all_runs = {}
    for name in needed:
        folder = cases_folder / name
        if not (folder / "in.hex").is_file() or not (folder / "events.hex").is_file():
            print(f"coverage: {name}: no case in {folder}")
            continue
        if name not in seeds:
            print(f"coverage: {name}: no sign-off run of it in {arguments.design}")
        case = load_case(cases, model, folder, name, name in STALL_FREE)
        case.lines = [int(line, 16) for line in (folder / "events.hex").read_text().split()]
        # Every ring timing for errors, whose parity writes must land alike in all, the earliest for the rest
        try:
            if name == "errors":
                runs = runs_of(cases, model, case)
            else:
                cases.analyse(case)
                effects, executed = cases.variant_schedules(case)[0]
                runs = [model.run(case.words, case.events, effects, executed)]
        except (cases.CaseError, model.ModelError, ValueError) as error:
            print(f"coverage: {name}: the model cannot run the case: {error}")
            continue
        loaded[name] = case
        first_runs[name] = runs[0]
        all_runs[name] = runs
        print(f"coverage: {name}: {len(case.words)} words, {len(case.events)} events, "
              f"{len(runs)} timing variants run", flush=True)

    def run_item(label, names, check):
        absent = [name for name in names if name not in loaded]
        if absent:
            report.item(label, [f"cannot check, since {absent} did not load or run"], [])
            return
        problems, facts = check()
        report.item(label, problems, facts)

    run_item("parity injected on every line (errors)", ["errors"],
             lambda: check_errors(model, all_runs["errors"], loaded["errors"]))
    run_item("rotation wrap in random stalls (stalls)", ["stalls"],
             lambda: check_stalls(model, first_runs["stalls"],
                                  [seed for seed in seeds.get("stalls", []) if seed != 0]))
    for name in ("reset_sample", "saturated"):
        run_item(f"sample reset with every line filled ({name})", [name],
                 lambda name=name: check_resets(model, first_runs[name], name))
    run_item("traffic window fills and reads every line (workload)", ["workload"],
             lambda: check_workload(model, first_runs["workload"]))
    run_item("both plan banks played (bank cases)", list(BANK_CASES),
             lambda: check_banks({name: first_runs[name] for name in BANK_CASES}))

    # Every sign-off run of the release before, by case and seed
    expected = {"workload": [0], "stalls": [1, 2, 3], "saturated": [4], "ring": [0], "errors": [0], "framing": [0],
                "ramp": [0], "reset_sample": [0], "reset_ring": [0], "ring_stall": [0]}
    problems = [f"{name} runs at seeds {seeds.get(name)}, not {wanted}" for name, wanted in expected.items()
                if sorted(seeds.get(name, [])) != wanted]
    report.item("the twelve sign-off runs", problems, [f"{sum(map(len, seeds.values()))} runs of {len(seeds)} cases"])
    if arguments.reference:
        report.item("cases other than errors kept", *check_kept(cases_folder, arguments.reference, list(expected)))

    failed = [name for name, verdict in report.items if verdict != "PASS"]
    print(f"coverage: {len(report.items) - len(failed)} of {len(report.items)} items pass")
    print(f"coverage: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
