#!/usr/bin/env python3
"""Group delay of the prototype at three, four and five taps, and the five-tap latency"""

import argparse
import json
import math
import pathlib
import sys

sys.dont_write_bytecode = True

BRANCHES = 64
LATENCY = 216
OFFSET = 32
TOLERANCE = 1e-6


def read_coefficients(path):
    return [int(line) for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def expected_delay(taps):
    return (BRANCHES * taps - 1) / 2


def phase_delays(coefficients, points=8):
    """Group delay in samples at frequencies across the passband, from the transfer function"""
    cutoff = math.pi / BRANCHES
    delays = []
    for step in range(points):
        omega = 0.9 * cutoff * step / (points - 1)
        response = sum(value * complex(math.cos(omega * n), -math.sin(omega * n))
                       for n, value in enumerate(coefficients))
        weighted = sum(n * value * complex(math.cos(omega * n), -math.sin(omega * n))
                       for n, value in enumerate(coefficients))
        delays.append((omega / (2 * math.pi), (weighted / response).real))
    return delays


def model_impulse(model, coefficients, taps):
    """Output of the model's filter for one frame of 8192 on every branch, which gives h[n] back"""
    model.TAPS = taps
    model.LINES = taps + 1
    model.PROTOTYPE = coefficients
    slice_model = model.Slice()
    segment = model.Segment(first_word=0, start=0)
    for index in range(taps + 1):
        value = (8192, 0) if index == 0 else (0, 0)
        segment.frames.append(model.Frame(index, BRANCHES * index, index % 4, 0, False, 0, 0, False, False, False,
                                          samples=[value] * BRANCHES))
    outputs = slice_model.segment_outputs(segment)
    return [model.signed(word >> 16, 16) for word in outputs]


def centroid(values):
    return sum(n * value for n, value in enumerate(values)) / sum(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="4.0's built source tree (model)")
    parser.add_argument("report", type=pathlib.Path, help="report.json of 4.0's sign-off bench run")
    parser.add_argument("--coefficients", type=pathlib.Path,
                        help="five-tap prototype (default SOURCE/model/prototype_coefficients.txt)")
    parser.add_argument("--reference", type=pathlib.Path,
                        help="3.0's built source tree, whose four-tap prototype must be the generator's")
    arguments = parser.parse_args()
    problems = []

    def say(text):
        print(f"group_delay: {text}", flush=True)

    def fail(text):
        problems.append(text)
        say(text)

    # Generator and model of the source tree
    model_folder = arguments.source.absolute() / "model"
    coefficients_file = arguments.coefficients or model_folder / "prototype_coefficients.txt"
    missing = [str(path) for path in (model_folder / "tables.py", model_folder / "gannet_sfb_model.py",
                                      coefficients_file, arguments.report) if not path.is_file()]
    if missing:
        say(f"missing {missing}")
        say("FAIL")
        return 1
    sys.path.insert(0, str(model_folder))
    import tables
    import gannet_sfb_model as model

    if model.TAPS != 5:
        fail(f"the model in {model_folder} has {model.TAPS} taps, not 5")
    prototypes = {taps: tables.prototype(taps) for taps in (3, 4)}
    prototypes[5] = read_coefficients(coefficients_file)
    say(f"five-tap prototype from {coefficients_file}, three and four taps from the generator")
    if prototypes[5] != tables.prototype(5):
        fail(f"{coefficients_file} is not the generator's five-tap prototype")
    if arguments.reference:
        reference = arguments.reference / "model" / "prototype_coefficients.txt"
        if not reference.is_file():
            fail(f"missing {reference}")
        elif read_coefficients(reference) != prototypes[4]:
            fail(f"{reference} is not the generator's four-tap prototype")
        else:
            say(f"{reference} is the generator's four-tap prototype")

    # Group delay of each product, three ways
    delays = {}
    for taps, coefficients in prototypes.items():
        expected = expected_delay(taps)
        if len(coefficients) != BRANCHES * taps:
            fail(f"{taps} taps: {len(coefficients)} coefficients, not {BRANCHES * taps}")
            continue
        symmetric = coefficients == coefficients[::-1]
        impulse = model_impulse(model, coefficients, taps)
        measured = {
            "coefficient centroid": centroid(coefficients),
            "impulse through the model's filter": centroid(impulse) if impulse else float("nan"),
        }
        passband = phase_delays(coefficients)
        measured["passband, largest departure"] = max(passband, key=lambda item: abs(item[1] - expected))[1]
        say(f"{taps} taps: {len(coefficients)} coefficients, {'symmetric' if symmetric else 'NOT symmetric'}, "
            f"expected group delay {expected} samples")
        for name, value in measured.items():
            say(f"  {name}: {value:.6f} samples")
        if impulse[:len(coefficients)] != coefficients or any(impulse[len(coefficients):]):
            fail(f"{taps} taps: the model's filter does not give the prototype back for a frame of 8192")
        if not symmetric:
            fail(f"{taps} taps: the prototype is not symmetric, so not linear phase")
        for name, value in measured.items():
            if not abs(value - expected) < TOLERANCE:
                fail(f"{taps} taps: {name} is {value:.6f} samples, not {expected}")
        delays[taps] = measured["impulse through the model's filter"]

    # Offset of a five-tap slice against a four-tap one
    if 4 in delays and 5 in delays:
        offset = delays[5] - delays[4]
        say(f"offset of five taps against four: {offset:.6f} samples")
        if not abs(offset - OFFSET) < TOLERANCE:
            fail(f"the offset is {offset:.6f} samples, not {OFFSET}")
    else:
        fail("the offset cannot be measured")

    # First-sample latency, in the model and in the bench
    say(f"model latency from a frame marker to its first output sample: {model.LATENCY} cycles")
    if model.LATENCY != LATENCY:
        fail(f"the model's latency is {model.LATENCY}, not {LATENCY}")
    try:
        report = json.loads(arguments.report.read_text())
        figures = report["figures"]
        bench = [figures[key] for key in ("bench_latency_cycles", "bench_min_latency_cycles",
                                          "bench_max_latency_cycles")]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no bench latency in {arguments.report}: {error}")
        bench = []
    if bench:
        say(f"bench latency in {arguments.report}: {bench[0]:g} cycles, {bench[1]:g} to {bench[2]:g} over the runs")
        if report.get("name") != "gannet_sfb_five_taps":
            fail(f"{arguments.report} is the report of {report.get('name')}, not gannet_sfb_five_taps")
        if any(value != LATENCY for value in bench):
            fail(f"the bench measures {bench}, not {LATENCY} cycles")
        stamp = arguments.source / "patched"
        if stamp.is_file() and arguments.report.stat().st_mtime < stamp.stat().st_mtime:
            fail(f"{arguments.report} is older than the sources in {arguments.source}; run the sign-off bench again")

    say("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
