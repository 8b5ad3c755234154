#!/usr/bin/env python3
"""Move a timing model's arcs to the netlist's port paths in the hand-off context.

Usage: handoff_model_fit.py RAW_LIB NETLIST_TSV MODEL_TSV LATE_LIB EARLY_LIB

RAW_LIB is the model as write_timing_model wrote it. NETLIST_TSV and MODEL_TSV are the port paths
that scripts/handoff_context.tcl timed in the hand-off context on the netlist and on RAW_LIB
(lines of port, clock, kind, edge and value in ns). Each setup and hold table is moved by the slack
that the model has over the netlist, so that its constraint grows by it, and each clock-to-output
table by the arrival that the netlist has over the model: the latest in LATE_LIB and the earliest
in EARLY_LIB. A constraint whose clock the netlist's worst path does not end at (a reset under its
set_max_delay bound ends at none) takes the port's worst path to any endpoint (clock "*"). An output
whose earliest path the netlist does not time (no hold check from that clock in the mode) keeps its
late table in EARLY_LIB. Every other table must be found on both sides, or the script fails.
"""
import re
import sys


def fail(text):
    sys.exit(f"handoff_model_fit: FAIL: {text}")


def read_tsv(path):
    figures = {}
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"unparsed line in {path}: {line.strip()}")
            try:
                figures[tuple(fields[:4])] = float(fields[4])
            except ValueError:
                fail(f"unparsed value in {path}: {line.strip()}")
    if not figures:
        fail(f"no port paths in {path}")
    return figures


def moved(head, numbers, tail, shift):
    values = [f"{float(value) + shift:.5f}" for value in numbers.split(",")]
    return head + ",".join(values) + tail


def main():
    if len(sys.argv) != 6:
        fail("usage: handoff_model_fit.py RAW_LIB NETLIST_TSV MODEL_TSV LATE_LIB EARLY_LIB")
    raw_lib, netlist_tsv, model_tsv, late_lib, early_lib = sys.argv[1:]
    netlist = read_tsv(netlist_tsv)
    model = read_tsv(model_tsv)
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late"}
    pin = clock = kind = table = None
    late_lines, early_lines = [], []
    missing, kept = [], []
    count = early_count = names = 0
    largest = 0.0
    with open(raw_lib) as lib:
        lines = lib.read().split("\n")
    for line in lines:
        early_line = line
        match_library = re.match(r'^(\s*library\s*\(\s*"?)([^")]+)("?\s*\).*)$', line)
        match_pin = re.match(r'^\s*pin\("([^"]+)"\)', line)
        match_related = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
        match_type = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
        match_table = re.match(r"^\s*(rise|fall)_constraint|^\s*cell_(rise|fall)", line)
        match_values = re.match(r'^(\s*values\(")([^"]+)("\);.*)$', line)
        if match_library:
            early_line = match_library.group(1) + match_library.group(2) + "_early" + match_library.group(3)
            names += 1
        elif match_pin:
            pin, clock, kind = match_pin.group(1), None, None
        elif match_related:
            clock = match_related.group(1)
        elif match_type:
            kind = kinds.get(match_type.group(1))
        elif match_table:
            table = match_table.group(1) or match_table.group(2)
        elif match_values and table and kind:
            head, numbers, tail = match_values.groups()
            key = (pin, clock, kind, table)
            netlist_key = key
            if kind != "late" and key not in netlist:
                netlist_key = (pin, "*", kind, table)
                key = (pin, "*", kind, table) if key not in model else key
            if netlist_key not in netlist or key not in model:
                missing.append(" ".join((pin, kind, table, "from", clock)))
            else:
                if kind == "late":
                    shift = netlist[netlist_key] - model[key]
                else:
                    shift = model[key] - netlist[netlist_key]
                line = moved(head, numbers, tail, shift)
                early_line = line
                count += 1
                largest = max(largest, abs(shift))
            if kind == "late":
                early_key = (pin, clock, "early", table)
                if early_key in netlist and early_key in model:
                    early_line = moved(head, numbers, tail, netlist[early_key] - model[early_key])
                    early_count += 1
                else:
                    kept.append(" ".join((pin, table, "from", clock)))
            table = None
        elif re.match(r"^\s*(rise|fall)_transition", line):
            table = None
        late_lines.append(line)
        early_lines.append(early_line)
    if names != 1:
        fail(f"found {names} library names in {raw_lib}, expected 1")
    if missing:
        fail(f"{len(missing)} tables without a path on both sides: {', '.join(missing[:10])}")
    if count == 0:
        fail(f"no table moved in {raw_lib}")
    with open(late_lib, "w") as out:
        out.write("\n".join(late_lines))
    with open(early_lib, "w") as out:
        out.write("\n".join(early_lines))
    print(f"handoff_model_fit: moved {count} tables to the netlist's port paths, by up to {largest:.3f} ns")
    print(f"handoff_model_fit: moved {early_count} clock-to-output tables to their earliest paths in the early model")
    if kept:
        print("handoff_model_fit: the early model keeps the late table where the netlist times no earliest path: "
              + ", ".join(kept))
    print(f"handoff_model_fit: wrote {late_lib} and {early_lib}")


if __name__ == "__main__":
    main()
