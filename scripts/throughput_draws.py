#!/usr/bin/env python3
"""Throughput of other draws of the dense recipes, measured by the bench.

The bench's workload runs read cases dense, dense64 and dense4 from
tests/cases, each one draw (one seed) of its recipe in model/gen_cases.py.
This script draws the same recipes with other seeds, and optionally with
more symbols a slot, into a folder of their own, runs the bench binary on
each draw exactly as the bench's own runs do (test=workload for dense,
test=dense64 for dense64 with dense4) and collects its FIGURE lines.

    python3 scripts/throughput_draws.py [--jobs N] [--out DIR] SPEC ...

SPEC is CASE:SEEDS[:SYMBOLS], CASE dense or dense64 (dense64 also draws
dense4 with the same seed and symbols, since its run measures both),
SEEDS a list such as 1-30 or 3,7,9, SYMBOLS the symbols a slot that the
recipe is asked for (its own when left out).

Every draw must end with BENCH PASS, except that a dense draw may end with
the bench's one rate failure ("decodes ... below 1.5"), which is the
figure being measured. Any other end, a missing figure or an unparsed
count stops the script with an error. It writes draws.csv and prints a
summary by case and length, and a straight-line fit of cycles against
symbols over the dense draws when they come in more than one length.
"""
import argparse
import concurrent.futures
import csv
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = ROOT / "model" / "gen_cases.py"
PERIOD_NS = "1.25"                      # as the bench's make file runs it

SPAN = re.compile(r"^\[(\w+)\] (\d+) symbols in (\d+) cycles from the first beat taken")
FIGURE = re.compile(r"^FIGURE (\w+) ([0-9.]+)$")
RATE_FAIL = re.compile(r"case dense decodes [0-9.]+ symbols per cycle, below 1\.5")


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds += range(int(first), int(last) + 1)
        else:
            seeds.append(int(part))
    return seeds


def parse_spec(text):
    fields = text.split(":")
    if len(fields) not in (2, 3) or fields[0] not in ("dense", "dense64"):
        raise argparse.ArgumentTypeError(f"{text}: expected dense|dense64:SEEDS[:SYMBOLS]")
    symbols = int(fields[2]) if len(fields) == 3 else None
    return [(fields[0], seed, symbols) for seed in parse_seeds(fields[1])]


def read_meta(folder):
    lines = (folder / "meta.hex").read_text().splitlines()[1:]
    values = [int(line, 16) for line in lines]
    if len(values) != 6:
        raise SystemExit(f"{folder}/meta.hex: expected six values, found {len(values)}")
    return values


def measure(bench, out, case, seed, symbols):
    label = f"{case}-s{seed}" + (f"-n{symbols}" if symbols else "")
    folder = out / label
    cases = folder / "tests" / "cases"
    names = [case] if case == "dense" else ["dense64", "dense4"]
    command = [sys.executable, str(GENERATOR), "--out", str(cases), "--seed", str(seed)]
    if symbols:
        command += ["--symbols", str(symbols)]
    subprocess.run(command + names, check=True, capture_output=True, text=True)

    test = "workload" if case == "dense" else "dense64"
    log = folder / "bench.log"
    with open(log, "w") as handle:
        status = subprocess.run([str(bench), f"+test={test}", f"+period_ns={PERIOD_NS}"],
                                cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text().splitlines()
    spans = [SPAN.match(line) for line in text]
    spans = [(m.group(1), int(m.group(2)), int(m.group(3))) for m in spans if m]
    figures = [FIGURE.match(line) for line in text]
    figures = {m.group(1): float(m.group(2)) for m in figures if m}
    ending = [line for line in text if not line.startswith("- ")][-1:] or [""]
    failures = [line for line in text if "BENCH FAIL" in line or RATE_FAIL.search(line)]

    wanted = ["symbols_per_cycle"] if case == "dense" else ["symbols_per_cycle_64", "symbols_per_cycle_4x4"]
    if len(spans) != len(wanted) or any(name not in figures for name in wanted):
        raise SystemExit(f"{label}: expected {len(wanted)} measured spans and figures {wanted}, "
                         f"found {len(spans)} spans and {sorted(figures)}; see {log}")
    if ending[0] == "BENCH PASS" and status == 0 and not failures:
        verdict = "pass"
    elif case == "dense" and figures["symbols_per_cycle"] < 1.5 and len(failures) == 2 \
            and RATE_FAIL.search(failures[0]) and failures[1] == "BENCH FAIL":
        verdict = "below 1.5"
    else:
        raise SystemExit(f"{label}: bench ended with '{ending[0]}' (status {status}); see {log}")

    rows = []
    for name, figure, (_, span_symbols, cycles) in zip(names, wanted, spans):
        meta = read_meta(cases / name)
        if span_symbols != meta[3] + meta[4]:
            raise SystemExit(f"{label}: bench counted {span_symbols} symbols, meta.hex {meta[3] + meta[4]}")
        rows.append({"case": name, "seed": seed, "symbols_asked": symbols or "own",
                     "symbols": span_symbols, "beats": meta[0], "cycles": cycles,
                     "share_ctx4": f"{meta[5] / span_symbols:.3f}",
                     "symbols_per_cycle": f"{figures[figure]:.3f}", "bench": verdict})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", default=str(ROOT / "build" / "tb" / "obj" / "Vskopelos_ed_tb"))
    parser.add_argument("--out", default=str(ROOT / "build" / "throughput"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("specs", nargs="+", type=parse_spec)
    args = parser.parse_args()
    bench = Path(args.bench).resolve()
    if not bench.is_file():
        raise SystemExit(f"{bench}: no bench binary (make -f tb/tb.mk tb-build)")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    draws = [draw for spec in args.specs for draw in spec]

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(lambda draw: measure(bench, out, *draw), draws):
            rows += result
    rows.sort(key=lambda row: (row["case"], str(row["symbols_asked"]), row["seed"]))
    with open(out / "draws.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    groups = {}
    for row in rows:
        groups.setdefault((row["case"], row["symbols_asked"]), []).append(row)
    print(f"{'case':8} {'asked':>6} {'draws':>5} {'symbols':>15} {'min':>6} {'max':>6} {'mean':>6} "
          f"{'<1.5':>5} {'ctx4 share':>12}")
    for (case, asked), group in groups.items():
        rates = [float(row["symbols_per_cycle"]) for row in group]
        sizes = [row["symbols"] for row in group]
        shares = [float(row["share_ctx4"]) for row in group]
        print(f"{case:8} {asked!s:>6} {len(group):5d} {min(sizes):7d}-{max(sizes):<7d} {min(rates):6.3f} "
              f"{max(rates):6.3f} {statistics.mean(rates):6.3f} {sum(r < 1.5 for r in rates):5d} "
              f"{min(shares):5.3f}-{max(shares):5.3f}")

    # A straight line through the dense draws of every length: the cycles a
    # case needs beyond its symbols at the sustained rate.
    dense = [row for row in rows if row["case"] == "dense"]
    if len({row["symbols_asked"] for row in dense}) > 1:
        slope, fixed = statistics.linear_regression([row["symbols"] for row in dense],
                                                    [row["cycles"] for row in dense])
        print(f"dense, {len(dense)} draws: cycles = {slope:.5f} x symbols + {fixed:.0f}, "
              f"{1 / slope:.3f} symbols a cycle beyond a fixed {fixed:.0f} cycles")
        for asked in sorted({row["symbols_asked"] for row in dense}, key=str):
            cycles = statistics.mean(row["cycles"] for row in dense if row["symbols_asked"] == asked)
            print(f"  fixed share at {asked!s:>6} symbols a slot asked: {fixed / cycles:.3f} "
                  f"of {cycles:.0f} cycles")
    print(f"wrote {out / 'draws.csv'}")


if __name__ == "__main__":
    main()
