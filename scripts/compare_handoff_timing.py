#!/usr/bin/env python3
"""Compare the flat timing of the hand-off views with the sign-off's figures.

Reads the logs of scripts/handoff_timing.tcl, one per mode and corner (OpenSTA
on the hand-off netlist, the corner's hand-off SPEF and the standalone
constraints of the mode and corner), and the sign-off's report, whose
"figures" hold the worst setup and hold slack of each mode and sign-off corner
(setup_slack_MODE_CORNER_ns, hold_slack_MODE_CORNER_ns). Fails where a flat
worst slack differs from the sign-off's figure by more than the tolerance.

Fails too on a figure that is missing or not a number, on a log that is
missing, cut short or has a line it cannot parse, on any warning or error
while OpenSTA reads the SPEF or the constraints, on a log without the SPEF's
annotation check, on a time unit other than ps, and where the sign-off's
report does not list the hand-off DEF (by its SHA-256) among the inputs it
judged.
"""

import argparse
import hashlib
import json
import math
import re
import sys

WORST = re.compile(r"^worst (max|min) (-?[0-9]+\.[0-9]+) (\S+) (\S+)$")
WORST_SLACK = re.compile(r"^worst_slack (max|min) (-?[0-9]+\.[0-9]+)$")
UNIT = re.compile(r"^\s*time 1ps\s*$")
# The timer's own worst slack and the worst path's slack, both printed to 0.1 fs.
AGREEMENT = 0.001


def read_log(path):
    """The worst setup and hold path of one log, and the problems found in it."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, [f"cannot read {path}: {error}"]
    problems = []
    worst = {}
    worst_slack = {}
    section = None
    seen = set()
    unit = False
    for line in lines:
        if line.startswith("=== reading spef"):
            section = "spef"
            seen.add("reading spef")
            continue
        if line.startswith("=== read spef"):
            section = None
            seen.add("read spef")
            continue
        if line.startswith("=== reading sdc"):
            section = "sdc"
            seen.add("reading sdc")
            continue
        if line.startswith("=== read sdc"):
            section = None
            seen.add("read sdc")
            continue
        if line.startswith("=== done"):
            seen.add("done")
            continue
        if line.startswith("annotation: every driver with a load annotated"):
            seen.add("annotation")
        if UNIT.match(line):
            unit = True
        if section and re.search(r"warning|error", line, re.IGNORECASE):
            problems.append(f"while reading the {section.upper()}: {line}")
        elif line.startswith("Error"):
            problems.append(line)
        if line.startswith("worst_slack"):
            match = WORST_SLACK.match(line)
            if not match:
                problems.append(f"unparsed: {line}")
                continue
            worst_slack[match.group(1)] = float(match.group(2))
        elif line.startswith("worst"):
            match = WORST.match(line)
            if not match:
                problems.append(f"unparsed: {line}")
                continue
            delay, slack, start, end = match.groups()
            worst[delay] = (float(slack), start, end)
    for marker in ("reading spef", "read spef", "annotation", "reading sdc", "read sdc", "done"):
        if marker not in seen:
            problems.append(f"no line '{marker}': the run stopped early or the SPEF was not checked")
    if not unit:
        problems.append("no line 'time 1ps' among the units: the slacks would be read in the wrong unit")
    for delay in ("max", "min"):
        if delay not in worst or delay not in worst_slack:
            problems.append(f"no worst {delay} path")
        elif abs(worst[delay][0] - worst_slack[delay]) > AGREEMENT:
            problems.append(f"worst {delay} path {worst[delay][0]} ps, the timer's worst slack "
                            f"{worst_slack[delay]} ps")
        elif not math.isfinite(worst[delay][0]):
            problems.append(f"worst {delay} slack is {worst[delay][0]}")
    return worst, problems


def figure(figures, name):
    """A figure of the sign-off in ns, or an explanation why it cannot be used."""
    if name not in figures:
        return None, f"the sign-off's report has no figure {name}"
    value = figures[name]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None, f"the sign-off's figure {name} is not a number: {value!r}"
    return float(value), None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF the hand-off views come from")
    parser.add_argument("--corner", action="append", required=True,
                        help="hand-off corner and sign-off corner, as slow=SS")
    parser.add_argument("--log", action="append", required=True, help="MODE.CORNER=log of handoff_timing.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    failures = []
    corners = {}
    for pair in args.corner:
        name, _, tag = pair.partition("=")
        if not name or not tag:
            sys.exit(f"handoff timing: FAIL unparsed --corner {pair}")
        corners[name] = tag

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"handoff timing: FAIL cannot read the sign-off's report {args.report}: {error}")
        sys.exit(1)
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        print(f"handoff timing: FAIL the sign-off's report {args.report} has no figures")
        sys.exit(1)

    # The sign-off must have judged the DEF that the views come from.
    inputs = report.get("inputs")
    judged = [digest for name, digest in inputs.items() if name.endswith(".def")] \
        if isinstance(inputs, dict) else []
    try:
        ours = sha256(args.def_file)
    except OSError as error:
        ours = None
        failures.append(f"cannot read the hand-off DEF {args.def_file}: {error}")
    if len(judged) != 1:
        failures.append(f"the sign-off's report lists {len(judged)} DEF inputs, not one")
    elif ours is not None and judged[0] != ours:
        failures.append(f"the sign-off judged another DEF than {args.def_file} "
                        f"(SHA-256 {judged[0][:12]} against {ours[:12]})")

    rows = []
    for entry in args.log:
        stem, _, path = entry.partition("=")
        mode, _, corner = stem.partition(".")
        if not mode or corner not in corners or not path:
            failures.append(f"unparsed --log {entry}")
            continue
        tag = corners[corner]
        worst, problems = read_log(path)
        failures += [f"{mode} {corner}: {problem}" for problem in problems]
        for kind, delay in (("setup", "max"), ("hold", "min")):
            value, problem = figure(figures, f"{kind}_slack_{mode}_{tag}_ns")
            if problem:
                failures.append(f"{mode} {corner}: {problem}")
                continue
            if problems:
                continue
            flat, start, end = worst[delay]
            signoff = value * 1000.0
            gap = flat - signoff
            rows.append((mode, corner, tag, kind, flat, signoff, gap, start, end))
            if abs(gap) > args.tolerance:
                failures.append(f"{mode} {corner}: {kind} {flat:+.3f} ps flat, {signoff:+.3f} ps at the "
                                f"sign-off's {tag}, {gap:+.3f} ps apart (tolerance {args.tolerance} ps); "
                                f"worst path {start} -> {end}")

    print(f"handoff timing: the sign-off's report {args.report} (verdict {report.get('verdict')}), "
          f"the hand-off DEF {args.def_file} judged by it" if ours is not None and judged == [ours] else
          f"handoff timing: the sign-off's report {args.report} (verdict {report.get('verdict')})")
    print(f"{'mode':6} {'corner':10} {'check':5} {'flat ps':>9} {'sign-off ps':>11} {'apart ps':>9}  worst flat path")
    for mode, corner, tag, kind, flat, signoff, gap, start, end in rows:
        print(f"{mode:6} {corner + ' ' + tag:10} {kind:5} {flat:+9.3f} {signoff:+11.3f} {gap:+9.3f}  "
              f"{start} -> {end}")
    if failures:
        for failure in failures:
            print(f"handoff timing: FAIL {failure}")
        sys.exit(1)
    expected = 2 * len(args.log)
    if len(rows) != expected:
        print(f"handoff timing: FAIL {len(rows)} figures compared, {expected} expected")
        sys.exit(1)
    print(f"handoff timing: PASS, {len(rows)} worst slacks of {len(args.log)} modes and corners (pairs) within "
          f"{args.tolerance} ps of the sign-off's figures")


if __name__ == "__main__":
    main()
