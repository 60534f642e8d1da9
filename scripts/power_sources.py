#!/usr/bin/env python3
"""Writes the supply feed points of the bump array for static IR analysis.

The bumps form the largest array on a square pitch that the die holds,
centred on the die, VDD and VSS alternating as a checkerboard with VDD at the
south-west bump. Each bump feeds the M9
straps of its own net that pass under its pad, at points spaced along each
strap within the pad.
"""
import argparse
import math
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+"
                     r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")


def read_def(path, layer, nets):
    units, die, straps = None, None, {net: [] for net in nets}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in straps:
                match = SEGMENT.search(line)
                if match and match.group(1) == layer:
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    straps[net].append((int(match.group(2)), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return units, die, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units, die, straps = read_def(arguments.def_file, arguments.layer, ("VDD", "VSS"))
    for net, found in straps.items():
        if not found:
            sys.exit(f"{arguments.def_file}: no {arguments.layer} straps on {net}")
    die_um = [value / units for value in die]
    centre_x = (die_um[0] + die_um[2]) / 2
    centre_y = (die_um[1] + die_um[3]) / 2
    half = arguments.pad / 2

    # BUMPS
    # As many columns and rows as the die holds with every pad on it, centred
    # on the die, VDD at the south-west bump.
    columns = math.floor((die_um[2] - die_um[0] - arguments.pad) / arguments.pitch) + 1
    rows = math.floor((die_um[3] - die_um[1] - arguments.pad) / arguments.pitch) + 1
    first_x = centre_x - (columns - 1) * arguments.pitch / 2
    first_y = centre_y - (rows - 1) * arguments.pitch / 2
    bumps = []
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((net, first_x + column * arguments.pitch, first_y + row * arguments.pitch))

    # FEED POINTS
    points = {"VDD": [], "VSS": []}
    for net, bump_x, bump_y in bumps:
        count = 0
        for width, x1, y1, x2, y2 in straps[net]:
            x1, y1, x2, y2 = (value / units for value in (x1, y1, x2, y2))
            if x1 == x2 and abs(x1 - bump_x) <= half:
                low, high = max(y1, bump_y - half), min(y2, bump_y + half)
                places = [(x1, low + index * arguments.step) for index in range(int((high - low) / arguments.step) + 1)]
            elif y1 == y2 and abs(y1 - bump_y) <= half:
                low, high = max(x1, bump_x - half), min(x2, bump_x + half)
                places = [(low + index * arguments.step, y1) for index in range(int((high - low) / arguments.step) + 1)]
            else:
                continue
            points[net] += places
            count += len(places)
        if not count:
            sys.exit(f"bump {net} at ({bump_x:.2f}, {bump_y:.2f}) um has no {arguments.layer} strap under its pad")

    with open(arguments.output, "w") as handle:
        handle.write(f"# python3 scripts/power_sources.py --def {arguments.def_file} --pitch {arguments.pitch:g} "
                     f"--pad {arguments.pad:g} --step {arguments.step:g} --output {arguments.output}\n")
        handle.write(f"# {columns} x {rows} bumps on a {arguments.pitch:g} um pitch from ({first_x:.3f}, {first_y:.3f}) um, "
                     f"pads {arguments.pad:g} um wide\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            handle.write(f"sources.{net} = [\n")
            for x, y in points[net]:
                handle.write(f'  ["{arguments.layer}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")
    print(f"{len(bumps)} bumps, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
