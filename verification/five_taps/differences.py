#!/usr/bin/env python3
"""Bench runs of 3.0's cases on 4.0 against the expected differences"""

import argparse
import pathlib
import re
import sys
import tomllib

ERROR = re.compile(r"^ERROR at [0-9.]+ ns: (.*)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?: .* \((\d+) errors\))?$")
ERROR_LIMIT = 8


def load(path):
    entries = tomllib.loads(path.read_text())["difference"]
    for number, entry in enumerate(entries):
        for key in ("run", "line", "seen", "reason"):
            if not entry.get(key):
                raise ValueError(f"{path}: difference {number + 1} has no {key}")
    return entries


def judge(entries, run, log, status):
    """Lines to report for one run, and whether it passes"""
    if not log.is_file():
        return [f"{run}: no log"], False
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    errors = [match.group(1) for match in map(ERROR.match, lines) if match]
    verdicts = [match for match in map(VERDICT.match, lines) if match]
    if not verdicts:
        return [f"{run}: the run ended without a verdict (exit status {status}), see {log}"], False
    report = []
    passed = True

    # A cut-short error list could hide a difference
    verdict = verdicts[-1]
    counted = int(verdict.group(2) or 0)
    if verdict.group(1) == "PASS" and (status != 0 or errors):
        report.append(f"{run}: BENCH PASS with exit status {status} and {len(errors)} errors")
        passed = False
    if counted > len(errors) or counted >= ERROR_LIMIT:
        report.append(f"{run}: {counted} errors, more than the testbench prints, so the run was cut short")
        passed = False

    # Every listed difference of the run must be seen, and nothing else
    unexplained = list(errors)
    for entry in (entry for entry in entries if entry["run"] == run):
        if entry["line"] in unexplained:
            unexplained.remove(entry["line"])
            report.append(f"{run}: expected difference seen: {entry['seen']}")
        else:
            report.append(f"{run}: expected difference not seen: {entry['seen']} (bench line \"{entry['line']}\")")
            passed = False
    for line in unexplained:
        report.append(f"{run}: difference not in the list: {line}")
        passed = False
    if not errors and passed:
        report.append(f"{run}: no difference")
    return report, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("differences", type=pathlib.Path, help="list of expected differences")
    parser.add_argument("--run", nargs=3, metavar=("NAME", "LOG", "STATUS"),
                        help="judge one run: its name (such as case=stalls,seed=1), log and exit status")
    parser.add_argument("--runs", nargs="+", metavar="NAME", help="every run made, to find entries of no run")
    arguments = parser.parse_args()

    try:
        entries = load(arguments.differences)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"differences: cannot read the expected differences: {error}")
        return 1

    passed = True
    if arguments.run:
        name, log, status = arguments.run
        report, passed = judge(entries, name, pathlib.Path(log), int(status))
        print("\n".join(report))
    if arguments.runs:
        for entry in entries:
            if entry["run"] not in arguments.runs:
                print(f"{entry['run']}: expected difference not seen, because no such run was made: {entry['seen']}")
                passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
