#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE = 5.0
WIDTH = 5.0
PARALLEL_RUN = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, by default the layout's only top cell")
args = parser.parse_args()

passed = 0
failed = 0


def verdict(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"tm2: pass: {text}")
    else:
        failed += 1
        print(f"tm2: FAIL: {text}")


def finish():
    print(f"tm2: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


# Read the layout
print(f"tm2: reading {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    verdict(False, f"cannot read {args.gds}: {error}")
    finish()
if args.top:
    top = layout.cell(args.top)
    if top is None:
        verdict(False, f"no cell {args.top} in {args.gds}")
        finish()
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        verdict(False, f"{len(tops)} top cells in {args.gds}, name one with --top")
        finish()
    top = tops[0]
dbu = layout.dbu

# Collect TopMetal2 and the inductor areas that the rule leaves out
def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), 0
    shapes = db.Region(top.begin_shapes_rec(index))
    return shapes, shapes.count()


metal, shape_count = region(*TOPMETAL2)
inductor, _ = region(*INDUCTOR)
metal.merge()
print(f"tm2: cell {top.name}, {shape_count} TopMetal2 shapes ({TOPMETAL2[0]}/{TOPMETAL2[1]}), "
      f"{metal.count()} after merging")
if shape_count == 0:
    print("tm2: note: the layout has no TopMetal2, so the rule has nothing to measure")

# Find the wide lines
# Shrinking and regrowing by half the width keeps only the parts wider than the limit, as the kit's deck does.
half_width = round(WIDTH / 2 / dbu)
wide = (metal - inductor).sized(-half_width).sized(half_width)
print(f"tm2: {wide.count()} TopMetal2 parts wider than {WIDTH} um")

# Measure the space next to every wide part over a long parallel run
print(f"tm2: checking space >= {SPACE} um beside lines wider than {WIDTH} um over parallel runs above {PARALLEL_RUN} um")
# Unshielded, because the wide parts coincide with their own lines and would shield every pair. Each pair of
# two wide lines then comes twice, once from each side.
pairs = metal.separation_check(wide, round(SPACE / dbu), False, db.Region.Euclidian, None,
                               round(PARALLEL_RUN / dbu) + 1, None, False)
places = {}
for pair in pairs.each():
    edges = sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second))
    places.setdefault(tuple(edges), pair)
for pair in places.values():
    box = pair.bbox()
    run = min(pair.first.length(), pair.second.length()) * dbu
    print(f"tm2: space {pair.distance() * dbu:.3f} um over a parallel run of {run:.3f} um "
          f"between ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) and ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
verdict(not places, f"{len(places)} TopMetal2 wide-line spacing violations (TM2.bR)")
finish()
