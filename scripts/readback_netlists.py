#!/usr/bin/env python3
"""Read the hand-off netlists back with Yosys.

Both netlists must read with the block as the top module. The one with
supply pins must hold the same cells, by type, as the plain one, have the
plain one's ports and VDD and VSS besides, and connect every cell to both
supplies. Exits 1 on any difference, and on a run of Yosys that fails or
prints nothing that can be parsed.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile


def fail(message):
    print(f"netlist read-back: FAIL {message}")
    sys.exit(1)


def run_yosys(netlist, top, supplies):
    """Cell counts by type, the port count, and with supplies the cells on VDD and on VSS."""
    commands = [f"read_verilog -noblackbox {netlist}", f"hierarchy -top {top}",
                "tee -o {out}/stat.txt stat", "tee -o {out}/cells.txt select -count c:*",
                "tee -o {out}/ports.txt select -count x:*"]
    if supplies:
        commands += ["tee -o {out}/vdd.txt select -count w:VDD %x1:+[VDD] c:* %i",
                     "tee -o {out}/vss.txt select -count w:VSS %x1:+[VSS] c:* %i"]
    with tempfile.TemporaryDirectory() as out:
        script = "; ".join(command.format(out=out) for command in commands)
        environment = dict(os.environ, TMPDIR="/tmp")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=environment)
        if result.returncode != 0:
            fail(f"yosys could not read {netlist}: {(result.stderr or result.stdout)[-500:]}")
        counts = {}
        for name in ("cells", "ports") + (("vdd", "vss") if supplies else ()):
            with open(os.path.join(out, f"{name}.txt")) as handle:
                match = re.search(r"(\d+) objects", handle.read())
            if not match:
                fail(f"no count of {name} for {netlist}")
            counts[name] = int(match.group(1))
        with open(os.path.join(out, "stat.txt")) as handle:
            stat = handle.read()
    # The cell types follow the line with the cell count, one a line.
    types = {}
    in_cells = False
    for line in stat.splitlines():
        if re.match(r"^\s+\d+ cells$", line):
            in_cells = True
            continue
        match = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if in_cells and match:
            types[match.group(2)] = int(match.group(1))
        elif in_cells:
            break
    if sum(types.values()) != counts["cells"]:
        fail(f"the cell types of {netlist} add up to {sum(types.values())}, not {counts['cells']}")
    return types, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--top", default="skopelos_ed")
    args = parser.parse_args()

    types, counts = run_yosys(args.netlist, args.top, False)
    print(f"netlist: top {args.top}, {counts['cells']} cells of {len(types)} types, {counts['ports']} ports")
    pg_types, pg_counts = run_yosys(args.pg_netlist, args.top, True)
    if pg_types != types:
        changed = sorted(name for name in set(types) | set(pg_types) if types.get(name) != pg_types.get(name))
        fail(f"the netlist with supply pins has other cells, for types such as {changed[:5]}")
    if pg_counts["ports"] != counts["ports"] + 2:
        fail(f"the netlist with supply pins has {pg_counts['ports']} ports, not {counts['ports']} and VDD and VSS")
    for supply in ("vdd", "vss"):
        if pg_counts[supply] != pg_counts["cells"]:
            fail(f"{pg_counts['cells'] - pg_counts[supply]} cells are not on {supply.upper()}")
    print(f"netlist with supply pins: the same {pg_counts['cells']} cells by type, {pg_counts['ports']} ports "
          f"(with VDD and VSS), every cell on VDD and on VSS")


if __name__ == "__main__":
    main()
