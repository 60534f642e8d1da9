#!/usr/bin/env python3
"""Compare how the standalone constraints and the project's constraints time
the final netlist, for one mode and corner.

Reads the two logs of scripts/standalone_sdc.tcl: the write step (project
constraints) and the check step (standalone constraints). Each lists, for
setup (max) and hold (min), the worst paths of the whole block and into each
clock, and the worst path to every endpoint that an input reaches and to
every output. In every such set the worst path must have the same startpoint
and endpoint under both. The slacks must agree within the tolerance, taken in
order, or endpoint by endpoint for the inputs and outputs, whose paths must
also start at the same port or register. The standalone file must read
without any warning or error, and the check step must have found every
loaded net annotated by the SPEF. Exits 1 on any difference, and on a log
that is missing, cut short or unparsed.
"""

import argparse
import re
import sys

PATH = re.compile(r"^path (\S+) (max|min) (\d+) (\S+) (\S+) (-?[0-9.]+)$")
COUNT = re.compile(r"^paths (\S+) (max|min) (\d+)$")
EVERY_ENDPOINT = ("inputs", "outputs")


def read_log(log, standalone):
    try:
        with open(log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"standalone constraints: cannot read {log}: {error}")
    paths = {}
    counts = {}
    reading = read_done = spef_checked = False
    problems = []
    for line in lines:
        if line.startswith("spef: every driver with a load annotated"):
            spef_checked = True
        if line.startswith("=== reading"):
            reading = True
            continue
        if line.startswith("=== read"):
            reading = False
            read_done = True
            continue
        if reading and re.search(r"warning|error", line, re.IGNORECASE):
            problems.append(line)
        if line.startswith("Error"):
            problems.append(line)
        path = PATH.match(line)
        count = COUNT.match(line)
        if path:
            name, delay, index, start, end, slack = path.groups()
            paths.setdefault((name, delay), []).append((int(index), start, end, float(slack)))
        elif count:
            name, delay, number = count.groups()
            counts[(name, delay)] = int(number)
        elif line.startswith("path"):
            problems.append(f"unparsed: {line}")
    if standalone and not read_done:
        problems.append("the constraints were not read to the end")
    if standalone and not spef_checked:
        problems.append("no line of the SPEF's annotation check")
    if not counts:
        problems.append("no path report")
    for key, number in counts.items():
        listed = paths.get(key, [])
        if [entry[0] for entry in listed] != list(range(number)):
            problems.append(f"{key[0]} {key[1]}: {len(listed)} paths listed, {number} counted")
    if not counts.get(("all", "max")) or not counts.get(("all", "min")):
        problems.append("no setup or no hold path in the block")
    return paths, counts, problems


def by_endpoint(paths):
    """Paths by endpoint, each endpoint's in order of slack."""
    ends = {}
    for entry in paths:
        ends.setdefault(entry[2], []).append(entry)
    return {end: sorted(entries, key=lambda entry: (entry[3], entry[1])) for end, entries in ends.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--project", required=True, help="log of the write step")
    parser.add_argument("--standalone", required=True, help="log of the check step")
    parser.add_argument("--label", required=True, help="mode and corner, for the report")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    project, project_counts, project_problems = read_log(args.project, False)
    standalone, standalone_counts, standalone_problems = read_log(args.standalone, True)
    failures = [f"project log: {p}" for p in project_problems]
    failures += [f"standalone log: {p}" for p in standalone_problems]
    if not failures and set(project_counts) != set(standalone_counts):
        failures.append(f"path sets {sorted(project_counts)} against {sorted(standalone_counts)}")

    largest_gap = 0.0
    if not failures:
        for key in sorted(project_counts):
            name, delay = key
            ours, theirs = project.get(key, []), standalone.get(key, [])
            if len(ours) != len(theirs):
                failures.append(f"{name} {delay}: {len(ours)} paths against {len(theirs)}")
                continue
            if not ours:
                continue
            if ours[0][1:3] != theirs[0][1:3]:
                failures.append(f"{name} {delay}: worst path {ours[0][1]} -> {ours[0][2]} under the project's "
                                f"constraints, {theirs[0][1]} -> {theirs[0][2]} under the standalone ones")
            if name in EVERY_ENDPOINT:
                # The worst path to each endpoint in each path group: an endpoint can be listed once a group.
                gap = 0.0
                ours_by_end, theirs_by_end = by_endpoint(ours), by_endpoint(theirs)
                for end, entries in ours_by_end.items():
                    others = theirs_by_end.get(end, [])
                    starts = [entry[1] for entry in entries]
                    other_starts = [entry[1] for entry in others]
                    if starts != other_starts:
                        failures.append(f"{name} {delay}: the paths to {end} start at {starts} under the "
                                        f"project's constraints, at {other_starts} under the standalone ones")
                        break
                    gap = max([gap] + [abs(a[3] - b[3]) for a, b in zip(entries, others)])
            else:
                gap = max(abs(a[3] - b[3]) for a, b in zip(ours, theirs))
            largest_gap = max(largest_gap, gap)
            if gap > args.tolerance:
                failures.append(f"{name} {delay}: slacks differ by up to {gap:.3f} ps "
                                f"(tolerance {args.tolerance} ps)")

    if failures:
        for failure in failures:
            print(f"standalone constraints {args.label}: FAIL {failure}")
        sys.exit(1)
    setup = project[("all", "max")][0][3]
    hold = project[("all", "min")][0][3]
    print(f"standalone constraints {args.label}: same worst paths in {len(project_counts)} path sets, "
          f"slacks within {largest_gap:.3f} ps; setup {setup:+.3f} ps, hold {hold:+.3f} ps")


if __name__ == "__main__":
    main()
