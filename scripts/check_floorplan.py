#!/usr/bin/env python3
import argparse
import math
import sys

import layout_def as ld

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failures += 1


def layer_rank(name):
    return LAYERS.index(name) if name in LAYERS else -1


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    settings = ld.read_settings(args.settings)
    vt_tags = ld.tcl_list(settings["vt_tags"])
    macro_masters = ld.tcl_list(settings["macro_masters"])
    masters = ld.read_lef(ld.kit_lefs(args.platform, vt_tags, macro_masters))
    layout = ld.read_def(args.def_file)
    report = Report()

    # OUTLINE
    die_x1, die_y1, die_x2, die_y2 = layout.die
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    core = (die_x1 + margin_x, die_y1 + margin_y, die_x2 - margin_x, die_y2 - margin_y)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = float(settings["aspect_ratio"])
    die_aspect = (die_x2 - die_x1) / (die_y2 - die_y1)
    core_aspect = core_width / core_height
    report.result("outline", abs(die_aspect / aspect - 1) < 0.01 and abs(core_aspect / aspect - 1) < 0.01,
                  f"die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um ({die_aspect:.3f}), "
                  f"core {core_width:.2f} x {core_height:.2f} um ({core_aspect:.3f}), aspect {aspect} within 1%")

    unplaced = [name for name, component in layout.components.items() if component.x is None]
    report.result("placed", not unplaced, f"{len(unplaced)} components without a place"
                  + (f", first {unplaced[0]}" if unplaced else ""))

    # UTILIZATION
    # Fill and decap cells (LEF class CORE SPACER) are left out, taps count.
    cell_area = 0.0
    macro_area = 0.0
    for component in layout.components.values():
        master = masters[component.master]
        if master.is_block:
            macro_area += master.width * master.height
        elif master.kind != "CORE SPACER":
            cell_area += master.width * master.height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    report.result("utilization", abs(utilization - target) <= tolerance,
                  f"{100 * utilization:.1f}% (cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                  f"core {core_width * core_height:.0f} um2), target {100 * target:.0f}% "
                  f"within {100 * tolerance:.0f} points")

    # MACRO ROW
    blocks = {name: component for name, component in layout.components.items()
              if masters[component.master].is_block}
    boxes = {name: ld.box(component, masters[component.master]) for name, component in blocks.items()}
    row = [ld.tcl_list(group) for group in ld.tcl_list(settings["macro_row"])]
    faults = []
    stack_gap = float(settings["stack_gap"])
    group_x = []
    placed_names = set()
    for label, instances, side in row:
        names = []
        for instance in ld.tcl_list(instances):
            found = [name for name in blocks
                     if instance in name.replace("/", ".").split(".")]
            if len(found) != 1:
                faults.append(f"{instance} matches {len(found)} macros")
                continue
            names.append(found[0])
        if not names:
            continue
        placed_names.update(names)
        want = "R0" if side == "west" else "MY"
        bottom = core[1]
        for name in sorted(names, key=lambda name: boxes[name][1]):
            component = blocks[name]
            if component.orient != want:
                faults.append(f"{name} is {component.orient}, {label} needs {want}")
            if component.status not in ("FIXED", "FIRM"):
                faults.append(f"{name} is {component.status}")
            if abs(boxes[name][1] - bottom) > 0.001:
                faults.append(f"{name} stands at y {boxes[name][1]:.3f}, not at {bottom:.3f}")
            bottom = boxes[name][3] + stack_gap
            if abs(boxes[name][0] - boxes[names[0]][0]) > 0.01:
                faults.append(f"{name} is not above {names[0]}")
        group_x.append((label, min(boxes[name][0] for name in names), max(boxes[name][2] for name in names)))
    for (label, _, east), (next_label, west, _) in zip(group_x, group_x[1:]):
        if west < east - 0.01:
            faults.append(f"{next_label} is not east of {label}")
    if group_x and abs(group_x[0][1] - core[0]) > 0.01:
        faults.append(f"{group_x[0][0]} is not flush with the west core edge")
    if group_x and abs(group_x[-1][2] - core[2]) > 0.01:
        faults.append(f"{group_x[-1][0]} is not flush with the east core edge")
    for name in sorted(set(blocks) - placed_names):
        faults.append(f"{name} has no place in the macro row")
    for name, outline in boxes.items():
        if outline[0] < core[0] - 0.01 or outline[2] > core[2] + 0.01 or outline[1] < core[1] - 0.01 \
                or outline[3] > core[3] + 0.01:
            faults.append(f"{name} leaves the core")
        for other, other_outline in boxes.items():
            if name < other and ld.overlaps(outline, other_outline):
                faults.append(f"{name} overlaps {other}")
    report.result("macros", not faults, "; ".join(faults[:6]) if faults else
                  f"{len(blocks)} macros in {len(row)} groups, west to east, R0 or MY as their pins face, "
                  f"stacked {stack_gap:.3f} um apart")

    # CHANNELS AND KEEP-OUTS
    faults = []
    for name, component in blocks.items():
        master = masters[component.master]
        pin_x = list(master.pin_x.values())
        west_in_master = sum(x < master.width / 2 for x in pin_x) > len(pin_x) / 2
        west = west_in_master != (component.orient == "MY")
        x1, y1, x2, y2 = boxes[name]
        edge = x1 if west else x2
        facing = [blockage for blockage in layout.blockages
                  if abs((blockage[2] if west else blockage[0]) - edge) < 0.01
                  and blockage[1] <= y1 + 0.01 and blockage[3] >= y2 - 0.01]
        if not facing:
            faults.append(f"no channel blockage covers the {'west' if west else 'east'} pin edge of {name}")
    halo = float(settings["macro_halo"]) - 0.01
    kept_out = list(layout.blockages)
    kept_out += [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2 in boxes.values()]
    inside = 0
    for name, component in layout.components.items():
        master = masters[component.master]
        if master.is_block or component.x is None:
            continue
        outline = ld.box(component, master)
        for area in kept_out:
            if ld.overlaps(outline, area):
                inside += 1
                if inside <= 3:
                    faults.append(f"{name} lies in a keep-out at ({area[0]:.2f}, {area[1]:.2f})")
                break
    if inside > 3:
        faults.append(f"{inside} cells in keep-outs in all")
    report.result("keep-outs", not faults, "; ".join(faults) if faults else
                  f"{len(layout.blockages)} channel blockages face every pin edge, "
                  f"no cell in them or within {halo + 0.01:.2f} um of a macro")

    # PIN SIDES
    faults = []
    floor = float(settings["side_pin_floor"])
    north = ld.tcl_list(settings["north_pins"])
    north_count = sum(ld.matches(name, north) for name in layout.pins)
    north_span = north_count * float(settings["north_pin_pitch"])
    centre = (die_x1 + die_x2) / 2
    sides = {"west": 0, "east": 0, "north": 0}
    for name, pin in layout.pins.items():
        if pin.direction is None or name in ("VDD", "VSS") or pin.x is None:
            continue
        if ld.matches(name, ld.tcl_list(settings["west_pins"])):
            good = abs(pin.x - die_x1) < 1 and pin.y >= floor
            side = "west"
        elif ld.matches(name, ld.tcl_list(settings["east_pins"])):
            good = abs(pin.x - die_x2) < 1 and pin.y >= floor
            side = "east"
        elif ld.matches(name, north):
            good = abs(pin.y - die_y2) < 1 and abs(pin.x - centre) <= north_span / 2 + 1
            side = "north"
        else:
            faults.append(f"{name} belongs to no side")
            continue
        sides[side] += 1
        if not good:
            faults.append(f"{name} at ({pin.x:.2f}, {pin.y:.2f}) is off the {side} side")
    report.result("pin sides", not faults, "; ".join(faults[:6]) if faults else
                  f"west {sides['west']} above {floor:.0f} um, east {sides['east']} above {floor:.0f} um, "
                  f"north {sides['north']} within {north_span:.0f} um of the centre")

    # ROUTING LAYERS
    faults = []
    top = settings["max_signal_layer"]
    for setting in ("signal_layers", "clock_layers"):
        highest = settings[setting].split("-")[-1]
        if layer_rank(highest) > layer_rank(top):
            faults.append(f"{setting} reaches {highest}")
    if top != "M7":
        faults.append(f"max_signal_layer is {top}, signals must stay on M1 to M7")
    for name, pin in layout.pins.items():
        if pin.direction and name not in ("VDD", "VSS") and layer_rank(pin.layer) > layer_rank(top):
            faults.append(f"pin {name} is on {pin.layer}")
    for net, layers in layout.routed_layers.items():
        high = [layer for layer in layers if layer_rank(layer) > layer_rank(top)]
        if high:
            faults.append(f"net {net} is routed on {', '.join(sorted(high))}")
    for net, layers in layout.special_layers.items():
        if net not in ("VDD", "VSS") and any(layer in ("M8", "M9") for layer in layers):
            faults.append(f"special net {net} uses M8 or M9")
    report.result("routing layers", not faults, "; ".join(faults[:6]) if faults else
                  f"signals and pins on M1 to {top}, M8 and M9 carry VDD and VSS only")

    # SCAN CHAINS
    netlist = ld.Netlist(layout, masters)
    lockups = ld.cell_families([settings["lockup_master"], settings["lockup_master_fall"]])
    sync_pattern = settings["sync_first_stage"]
    count = int(settings["scan_chains"])
    balance = float(settings["scan_balance"])
    faults = []
    lengths = []
    on_chain = set()
    lockup_count = 0
    for chain in range(count):
        scan_in = f"scan_in[{chain}]"
        if scan_in not in layout.pins:
            faults.append(f"no port {scan_in}")
            lengths.append(0)
            continue
        elements, end = ld.trace_chain(netlist, scan_in, lockups)
        flops = [element for element in elements if element[2] == "flop"]
        lengths.append(len(flops))
        lockup_count += sum(element[2] == "lockup" for element in elements)
        if end != f"scan_out[{chain}]":
            faults.append(f"{scan_in} leads to {end}, not scan_out[{chain}]")
        for element in flops:
            if element[0] in on_chain:
                faults.append(f"{element[0]} is on two chains")
            on_chain.add(element[0])
        if flops and ld.matches(flops[-1][0], [sync_pattern]):
            faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1][0]}")
        previous = None
        for element in elements:
            if element[2] == "lockup":
                previous = ("lockup", previous[1] if previous else None)
                continue
            if element[2] != "flop":
                continue
            source = netlist.clock_of(element[0])
            if source is None:
                faults.append(f"no clock port reaches {element[0]}")
                continue
            clock = source[0]
            if previous and previous[0] == "flop" and previous[1] != clock:
                faults.append(f"chain {chain} passes from {previous[1]} to {clock} without a lockup at {element[0]}")
            previous = ("flop", clock)
    scan_flops = {name for name, component in layout.components.items() if component.master.startswith("SDF")}
    if scan_flops - on_chain:
        faults.append(f"{len(scan_flops - on_chain)} scan flops are on no chain, such as {sorted(scan_flops - on_chain)[0]}")
    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / shortest if shortest else math.inf
    if spread > balance:
        faults.append(f"lengths differ by {100 * spread:.1f}%")
    report.result("scan chains", not faults, "; ".join(faults[:6]) if faults else
                  f"{count} chains of {shortest} to {longest} flops ({100 * spread:.2f}% apart, "
                  f"limit {100 * balance:.0f}%), {len(on_chain)} flops, {lockup_count} lockup latches")


    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} of 8 checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
