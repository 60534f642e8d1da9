#!/usr/bin/env python3
"""Read the hand-off GDS and abstract LEF back with KLayout and hold them to
the final DEF and to the Liberty views' pins.

GDS: one top cell, the block, whose outline is the die; one instance of a
cell for each of the DEF's components; a label for each of its pins. Abstract:
one macro of the die's size whose pins are the DEF's pins, on the DEF's layers;
the Liberty views' pins with the two supplies are the same set. Prints the
abstract's pins by edge and layer, with their span along the edge from the
die's south-west corner. Exits 1 on any difference, and on a file
that can't be read.

Run with the Python that has the klayout module.
"""

import argparse
import collections
import re
import sys

import klayout.db as db


def fail(message):
    print(f"layout read-back: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Die (dbu), units, pins {name: layer set} and component masters."""
    die = None
    units = None
    pins = {}
    masters = collections.Counter()
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                die = tuple(numbers[:4])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("PINS "):
                section = "pins"
            elif text.startswith("END COMPONENTS") or text.startswith("END PINS"):
                section = None
            elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                if die and pins and masters:
                    break
            elif section == "components" and text.startswith("- "):
                masters[text.split()[2]] += 1
            elif section == "pins":
                if text.startswith("- "):
                    pin = text.split()[1]
                    pins[pin] = set()
                for layer in re.findall(r"\+ LAYER (\S+)", text):
                    pins[pin].add(layer)
    if die is None or units is None or not pins or not masters:
        fail(f"{path}: no die, units, pins or components found")
    return die, units, pins, masters


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty-pins", required=True, help="pin names of the Liberty views, one a line")
    parser.add_argument("--top", default="skopelos_ed")
    args = parser.parse_args()

    die, units, def_pins, masters = read_def(args.def_path)
    def_pins = {unescape(name): layers for name, layers in def_pins.items()}
    die_um = tuple(value / units for value in die)
    print(f"def: die {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um, "
          f"{len(def_pins)} pins, {sum(masters.values())} components")

    # GDS
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"GDS top cells {tops}, not [{args.top}]")
    top = layout.top_cells()[0]
    box = top.bbox().to_dtype(layout.dbu)
    outline = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > 0.001 for a, b in zip(outline, die_um)):
        fail(f"GDS outline {outline} um is not the die {die_um} um")
    placed = collections.Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if name in masters:
            placed[name] += inst.size() if inst.is_regular_array() else 1
    if placed != masters:
        missing = {name: masters[name] - placed[name] for name in masters if placed[name] != masters[name]}
        fail(f"GDS instances differ from the DEF's components for {len(missing)} cells, "
             f"such as {sorted(missing.items())[:5]}")
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    missing = sorted(set(def_pins) - labels)
    if missing:
        fail(f"GDS has no label for {len(missing)} pins, such as {missing[:5]}")
    print(f"gds: top {args.top}, outline {box.width():.3f} x {box.height():.3f} um, "
          f"{sum(placed.values())} cell instances as in the DEF, labels for all {len(def_pins)} pins")

    # Abstract
    abstract = db.Layout()
    try:
        abstract.read(args.lef)
    except RuntimeError as error:
        fail(f"cannot read {args.lef}: {error}")
    macros = [cell for cell in abstract.each_cell() if cell.name == args.top]
    if len(macros) != 1:
        fail(f"the abstract has no single macro {args.top}")
    macro = macros[0]
    size = macro.bbox().to_dtype(abstract.dbu)
    if abs(size.width() - (die_um[2] - die_um[0])) > 0.001 or abs(size.height() - (die_um[3] - die_um[1])) > 0.001:
        fail(f"the abstract's macro is {size.width()} x {size.height()} um, not the die")
    lef_pins = collections.defaultdict(set)
    edges = collections.Counter()
    spans = collections.defaultdict(list)
    obstructions = set()
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        layer, _, purpose = info.name.partition(".")
        if purpose == "OBS" and not macro.shapes(index).is_empty():
            obstructions.add(layer)
        if purpose != "LABEL":
            continue
        for shape in macro.shapes(index).each(db.Shapes.STexts):
            name = shape.text.string
            lef_pins[name].add(layer)
            point = shape.text.trans.disp.to_dtype(abstract.dbu)
            gaps = {"west": point.x - size.left, "east": size.right - point.x,
                    "south": point.y - size.bottom, "north": size.top - point.y}
            edge = min(gaps, key=gaps.get)
            if name not in ("VDD", "VSS"):
                edges[(edge, layer)] += 1
                along = point.y - size.bottom if edge in ("west", "east") else point.x - size.left
                spans[(edge, layer)].append(along)
    if set(lef_pins) != set(def_pins):
        only_lef = sorted(set(lef_pins) - set(def_pins))[:5]
        only_def = sorted(set(def_pins) - set(lef_pins))[:5]
        fail(f"the abstract's pins differ from the DEF's: only in the abstract {only_lef}, only in the DEF {only_def}")
    wrong_layers = [name for name in def_pins if lef_pins[name] != def_pins[name]]
    if wrong_layers:
        fail(f"{len(wrong_layers)} pins sit on other layers in the abstract, such as {wrong_layers[:5]}")
    print(f"abstract: macro {args.top} {size.width():.3f} x {size.height():.3f} um, {len(lef_pins)} pins "
          f"as in the DEF, supplies on {','.join(sorted(lef_pins['VDD'] | lef_pins['VSS']))}, "
          f"obstructions on {','.join(sorted(obstructions))}")
    for (edge, layer), count in sorted(edges.items()):
        along = spans[(edge, layer)]
        print(f"abstract: {count} signal pins on the {edge} edge, {layer}, "
              f"from {min(along):.1f} to {max(along):.1f} um along it")

    # Liberty
    try:
        with open(args.liberty_pins) as handle:
            liberty = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        fail(f"cannot read {args.liberty_pins}: {error}")
    expected = set(lef_pins) - {"VDD", "VSS"}
    if liberty != expected:
        fail(f"the Liberty views' pins differ from the abstract's signal pins: "
             f"{sorted(liberty - expected)[:5]} against {sorted(expected - liberty)[:5]}")
    print(f"liberty: the views' {len(liberty)} pins are the abstract's signal pins")


if __name__ == "__main__":
    main()
