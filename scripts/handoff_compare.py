#!/usr/bin/env python3
# Hand-off timing comparisons

import argparse
import json
import re
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SETUP_ITEMS = ("setup", "output_setup", "recovery")
HOLD_ITEMS = ("hold", "output_hold", "removal")


def signoff_slacks(report_path):
    with open(report_path) as source:
        report = json.load(source)
    found = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        match = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item["text"])
        if not match:
            continue
        side = "setup" if kind in SETUP_ITEMS else "hold" if kind in HOLD_ITEMS else None
        if side is None:
            continue
        key = (mode, corner, side)
        found[key] = min(found.get(key, float("inf")), float(match.group(1)))
    return found


def compare_sdc(args):
    reference = signoff_slacks(args.report)
    rows = []
    failed = 0
    for path in args.results:
        with open(path) as source:
            fields = source.read().split()
        if len(fields) != 4:
            print(f"FAIL  {path}: unreadable result")
            failed += 1
            continue
        mode, role, setup, hold = fields[0], fields[1], float(fields[2]), float(fields[3])
        for side, value in (("setup", setup), ("hold", hold)):
            key = (mode, SIGNOFF_CORNERS[role], side)
            if key not in reference:
                print(f"FAIL  {mode} {role} {side}: no figure in {args.report}")
                failed += 1
                continue
            difference = value - reference[key]
            ok = abs(difference) <= args.tolerance
            failed += not ok
            rows.append((mode, role, side, value, reference[key], difference))
            print(f"{'PASS' if ok else 'FAIL'}  {mode} {role} {side}: hand-off {value:+.4f} ns, "
                  f"sign-off {reference[key]:+.4f} ns, difference {difference * 1000:+.1f} ps")
    with open(args.summary, "w") as target:
        target.write(f"{'mode':6} {'corner':8} {'check':6} {'hand-off':>10} {'sign-off':>10} {'difference':>10}\n")
        for mode, role, side, value, signoff, difference in rows:
            target.write(f"{mode:6} {role:8} {side:6} {value:+10.4f} {signoff:+10.4f} {difference * 1000:+8.1f} ps\n")
    passed = sum(1 for row in rows if abs(row[5]) <= args.tolerance)
    print(f"{passed} passed, {failed} failed, tolerance {args.tolerance * 1000:.1f} ps")
    sys.exit(1 if failed or not rows else 0)


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            port, check, slack = line.rstrip("\n").split("\t")
            slacks[(port, check)] = float(slack)
    return slacks


def compare_model(args):
    failed_views = 0
    lines = []
    for view, netlist_path, model_path in zip(args.views[0::3], args.views[1::3], args.views[2::3]):
        netlist = read_slacks(netlist_path)
        model = read_slacks(model_path)
        missing = sorted(set(netlist) ^ set(model))
        differences = sorted(((model[key] - netlist[key], key) for key in set(netlist) & set(model)), key=lambda item: abs(item[0]))
        outside = [(difference, key) for difference, key in differences if abs(difference) > args.tolerance]
        ok = bool(differences) and not missing and not outside
        failed_views += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {view}: {len(differences)} port paths, {len(outside)} outside "
              f"{args.tolerance * 1000:.0f} ps, {len(missing)} timed on one side only")
        for difference, (port, check) in outside[::-1][: args.show]:
            print(f"        {port} {check}: model {model[(port, check)]:+.4f} ns, netlist {netlist[(port, check)]:+.4f} ns, "
                  f"difference {difference * 1000:+.0f} ps")
        for port, check in missing[: args.show]:
            print(f"        {port} {check}: timed on one side only")
        by_check = {}
        for difference, (port, check) in differences:
            direction = "output" if port.startswith(args.outputs) else "input"
            by_check.setdefault(f"{direction} {check}", []).append((difference, port))
        for group, items in sorted(by_check.items()):
            worst_difference, worst_port = max(items, key=lambda item: abs(item[0]))
            inside = sum(1 for difference, _ in items if abs(difference) <= args.tolerance)
            lines.append(f"{view:12} {group:13} {len(items):5} {inside:7} {worst_difference * 1000:+9.0f} ps  {worst_port}")
    with open(args.summary, "w") as target:
        target.write(f"{'view':12} {'path':13} {'ports':>5} {'inside':>7} {'worst':>12}  port\n")
        target.write("\n".join(lines) + "\n")
    print(f"{len(args.views) // 3 - failed_views} passed, {failed_views} failed, tolerance {args.tolerance * 1000:.0f} ps")
    sys.exit(1 if failed_views else 0)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
sdc = commands.add_parser("sdc")
sdc.add_argument("--report", required=True)
sdc.add_argument("--tolerance", type=float, default=0.001)
sdc.add_argument("--summary", required=True)
sdc.add_argument("results", nargs="+")
model = commands.add_parser("model")
model.add_argument("--tolerance", type=float, default=0.025)
model.add_argument("--summary", required=True)
model.add_argument("--show", type=int, default=5)
model.add_argument("--outputs", type=lambda text: tuple(text.split(",")),
                   default=("attr_ready", "vtx_valid", "vtx_last", "vtx_data", "reg_ack", "reg_rdata", "scan_out"))
model.add_argument("views", nargs="+", help="VIEW NETLIST_TSV MODEL_TSV, repeated")
args = parser.parse_args()
compare_sdc(args) if args.command == "sdc" else compare_model(args)
