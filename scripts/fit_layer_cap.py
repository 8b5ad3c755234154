#!/usr/bin/env python3
"""Fit each routing layer's capacitance per micron to an extraction.

Usage: fit_layer_cap.py SPEF SCALE LENGTHS

SPEF is an extraction of the routed design, SCALE the factor by which its capacitance was scaled
(1.12 for the slow corner of sign-off, 1.0 for nominal), and LENGTHS the CSV that
layer_lengths.tcl writes from the same database. Each net's extracted capacitance, ground and
coupling together, is fitted by least squares to its routed length on Metal2 to Metal5, and the
fit is printed beside the platform's values (PLATFORM_DIR/setRC.tcl) with the ratio of extraction to the platform's estimate
by the share of a net's length on Metal5. Every net of the CSV must be in the SPEF.
"""
import os
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_spef(path, scale):
    names, caps = {}, {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"fit_layer_cap: unparsed line in {path}: {line.strip()}")
                caps[names.get(fields[1], fields[1])] = float(fields[2]) * 1000.0 / scale
    if not caps:
        sys.exit(f"fit_layer_cap: no *D_NET in {path}")
    return caps


def read_lengths(path):
    rows = {}
    header = None
    with open(path) as csv:
        for line in csv:
            fields = line.split()
            if fields and fields[0] == "tool":
                header = fields
                continue
            if not fields or fields[0] not in ("drt:", "grt:"):
                sys.exit(f"fit_layer_cap: unparsed line in {path}: {line.strip()}")
            if header is None:
                sys.exit(f"fit_layer_cap: no header in {path}")
            values = dict(zip(header, fields))
            rows[values["net"]] = [float(values[f"{layer}_wl"]) for layer in LAYERS]
    if not rows:
        sys.exit(f"fit_layer_cap: no net in {path}")
    return rows


def platform_caps():
    if "PLATFORM_DIR" not in os.environ:
        sys.exit("fit_layer_cap: PLATFORM_DIR is not set")
    path = os.path.join(os.environ["PLATFORM_DIR"], "setRC.tcl")
    caps = {}
    with open(path) as rc:
        for line in rc:
            match = re.match(r"^set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)", line)
            if match:
                caps[match.group(1)] = float(match.group(2)) * 1000.0
    missing = [layer for layer in LAYERS if layer not in caps]
    if missing:
        sys.exit(f"fit_layer_cap: no capacitance for {missing} in {path}")
    return numpy.array([caps[layer] for layer in LAYERS])


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    caps = read_spef(sys.argv[1], float(sys.argv[2]))
    lengths = read_lengths(sys.argv[3])
    missing = [net for net in lengths if net not in caps]
    if missing:
        sys.exit(f"fit_layer_cap: {len(missing)} nets of the CSV not in the SPEF, first {missing[0]}")
    names = sorted(lengths)
    a = numpy.array([lengths[net] for net in names])
    y = numpy.array([caps[net] for net in names])
    fit, *_ = numpy.linalg.lstsq(a, y, rcond=None)
    platform = platform_caps()
    estimate = a @ platform
    print(f"nets {len(names)}, extracted {y.sum() / 1000:.1f} pF, platform estimate "
          f"{estimate.sum() / 1000:.1f} pF")
    print("layer    fit fF/um  platform fF/um  ratio")
    for layer, value, base in zip(LAYERS, fit, platform):
        print(f"{layer:8} {value:9.4f} {base:15.4f} {value / base:6.2f}")
    long_nets = y > 20.0
    share = a[:, 3] / numpy.maximum(a.sum(axis=1), 1e-3)
    print("nets over 20 fF by Metal5 share: count, median extracted/platform")
    for low, high in ((0.0, 0.2), (0.2, 0.5), (0.5, 0.8), (0.8, 1.01)):
        chosen = long_nets & (share >= low) & (share < high)
        if chosen.any():
            ratio = numpy.median(y[chosen] / numpy.maximum(estimate[chosen], 1e-3))
            print(f"  {low:.1f}-{min(high, 1.0):.1f}: {chosen.sum():6d} {ratio:5.2f}")


if __name__ == "__main__":
    main()
