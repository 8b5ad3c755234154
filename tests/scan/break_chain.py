#!/usr/bin/env python3
# Broken scan netlist

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--mode", choices=["cut", "swap"], default="cut")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find every scan input that a flop drives
scan_pins = [match for match in re.finditer(r"\.SCD\((.*?)\)", text) if "scan_in" not in match.group(1)]
if len(scan_pins) < 2:
    sys.exit(f"break_chain: only {len(scan_pins)} scan inputs in {args.netlist}")

# Pick flops from the middle of the netlist, so that the break lies inside a chain
first = scan_pins[len(scan_pins) // 2]
second = scan_pins[len(scan_pins) // 3]


def instance_name(position):
    start = text.rfind(";", 0, position) + 1
    return text[start:position].split()[1]


if args.mode == "cut":
    edits = [(first, ".SCD(1'b0)")]
    print(f"break_chain: tied {instance_name(first.start())} SCD low, it was {first.group(1).strip()}")
else:
    edits = [(first, f".SCD({second.group(1)})"), (second, f".SCD({first.group(1)})")]
    print(f"break_chain: swapped the scan inputs of {instance_name(first.start())} and {instance_name(second.start())}")

# Apply the edits from the end of the text backwards
for match, replacement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
    text = text[: match.start()] + replacement + text[match.end() :]

with open(args.output, "w") as target:
    target.write(text)
