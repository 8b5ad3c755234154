#!/usr/bin/env python3
# Hand-off abstract

import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"


def read_lef(path):
    with open(path) as source:
        lines = source.read().split("\n")
    lef = {"head": [], "size": None, "pins": {}, "obs": {}, "lines": lines}
    pin = None
    layer = None
    section = "head"
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            section = "macro"
        elif words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                lef["obs"].setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
            section = "macro"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = "macro"
        if section == "head" and words[0] != "MACRO":
            lef["head"].append(line)
    return lef


def read_spacing(tech_lef):
    spacing = {}
    layer = None
    with open(tech_lef) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "SPACING" and layer and layer not in spacing:
                spacing[layer] = float(words[1])
    return spacing


def subtract(die, holes):
    # Cut the die into vertical slabs at every hole edge and keep what no hole covers
    x0, y0, x1, y1 = die
    cuts = sorted({x0, x1} | {min(max(x, x0), x1) for hole in holes for x in (hole[0], hole[2])})
    boxes = []
    for left, right in zip(cuts, cuts[1:]):
        if right - left < 1e-6:
            continue
        covering = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left + 1e-6 and hole[2] >= right - 1e-6)
        bottom = y0
        for low, high in covering:
            if low > bottom:
                boxes.append((left, bottom, right, min(low, y1)))
            bottom = max(bottom, high)
        if bottom < y1:
            boxes.append((left, bottom, right, y1))
    return boxes


def obstruct(args):
    lef = read_lef(args.raw_lef)
    spacing = read_spacing(args.tech_lef)
    width, height = lef["size"]
    die = (0.0, 0.0, width, height)

    # Keep every pin clear of the obstructions on its own layer, by the layer's spacing
    holes = {}
    for pin in lef["pins"].values():
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            gap = spacing.get(layer, 0.5)
            holes.setdefault(layer, []).append((x0 - gap, y0 - gap, x1 + gap, y1 + gap))

    text = lef["lines"]
    start = next(number for number, line in enumerate(text) if line.strip() == "OBS")
    end = next(number for number in range(start, len(text)) if text[number].strip() == "END")
    body = ["  OBS"]
    for layer in BLOCK_LAYERS:
        body.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in subtract(die, holes.get(layer, [])):
            body.append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
        print(f"handoff_lef: {layer} obstructed, {len(holes.get(layer, []))} pins kept clear")
    body.append("  END")
    with open(args.lef, "w") as target:
        target.write("\n".join(text[:start] + body + text[end + 1 :]))
    print(f"handoff_lef: wrote {args.lef}")


def edge_of(name):
    if name.startswith("attr_"):
        return "west"
    if name.startswith("vtx_"):
        return "east"
    return "north"


def netlist_ports(netlist):
    ports = {}
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction.upper()
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction.upper()
            elif re.match(r"\s*(wire|sg13g2_|RM_)", line):
                break
    return ports


def check(args):
    lef = read_lef(args.lef)
    results = []

    def verdict(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")

    # Outline
    verdict("outline", lef["size"] is not None, f"SIZE {lef['size']}")
    if lef["size"] is None:
        print(f"0 passed, {len(results)} failed")
        sys.exit(1)
    width, height = lef["size"]

    # Pins against the netlist's ports
    ports = netlist_ports(args.netlist)
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    verdict("pins", bool(ports) and not missing and not extra,
            f"{len(signals)} signal pins, {len(ports)} ports; missing {missing[:4]}, extra {extra[:4]}")
    turned = [name for name in ports if name in signals and signals[name]["direction"] != ports[name]]
    verdict("pin directions", not turned, f"{len(turned)} differ from the netlist {turned[:4]}")

    # Every signal pin on the edge that the floorplan gives it, and on a signal layer
    misplaced = []
    high = []
    for name, pin in sorted(signals.items()):
        edge = edge_of(name)
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            on_edge = {
                "west": abs(x0) < 1e-3 and y0 > 0 and y1 < height,
                "east": abs(x1 - width) < 1e-3 and y0 > 0 and y1 < height,
                "north": abs(y1 - height) < 1e-3 and x0 > 0 and x1 < width,
            }[edge]
            if not on_edge:
                misplaced.append(f"{name} at {x0:.2f} {y0:.2f} not on the {edge} edge")
            if layer not in SIGNAL_LAYERS:
                high.append(f"{name} on {layer}")
    counts = {edge: sum(1 for name in signals if edge_of(name) == edge) for edge in ("west", "east", "north")}
    verdict("pin edges", not misplaced,
            f"attributes west ({counts['west']}), vertices east ({counts['east']}), the rest north ({counts['north']}); "
            f"{len(misplaced)} off {misplaced[:3]}")
    verdict("pin layers", not high, f"within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}; {len(high)} outside {high[:3]}")

    # Supply pins on the grid's top layer
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
    verdict("supply pins", sorted(supplies) == ["VDD", "VSS"] and supply_layers == {SUPPLY_LAYER},
            f"{sorted(supplies)} on {sorted(supply_layers)}")

    # Obstructions on the block's layers only, clear of the pins
    verdict("obstruction layers", sorted(lef["obs"]) == sorted(BLOCK_LAYERS),
            f"{sorted(lef['obs'])}, expected {BLOCK_LAYERS}")
    chip_layer = [line for line in lef["lines"] if re.search(r"\bTopMetal2\b", line)]
    verdict("chip layer free", not chip_layer, f"{len(chip_layer)} lines name TopMetal2")
    overlaps = []
    for pin in lef["pins"].values():
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            for ox0, oy0, ox1, oy1 in lef["obs"].get(layer, []):
                if x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1:
                    overlaps.append(f"{pin['name']} on {layer}")
                    break
    verdict("pins clear of obstructions", not overlaps, f"{len(overlaps)} pins covered {overlaps[:3]}")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("obstruct")
writer.add_argument("raw_lef")
writer.add_argument("tech_lef")
writer.add_argument("lef")
checker = commands.add_parser("check")
checker.add_argument("lef")
checker.add_argument("netlist")
args = parser.parse_args()
obstruct(args) if args.command == "obstruct" else check(args)
