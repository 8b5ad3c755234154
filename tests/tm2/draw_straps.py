#!/usr/bin/env python3
# TopMetal2 strap pairs

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--space", type=float, default=3.0, help="space between the straps in um")
parser.add_argument("--width", type=float, default=10.0)
parser.add_argument("--length", type=float, default=60.0)
parser.add_argument("--layer", default="134/0", help="layer/datatype, 134/0 is TopMetal2")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_straps")
layer, datatype = (int(field) for field in args.layer.split("/"))
index = layout.layer(layer, datatype)

# Draw two parallel straps
top.shapes(index).insert(db.DBox(0, 0, args.length, args.width))
top.shapes(index).insert(db.DBox(0, args.width + args.space, args.length, 2 * args.width + args.space))
layout.write(args.gds)
print(f"draw_straps: two {args.width} um straps on {args.layer}, {args.space} um apart over {args.length} um, in {args.gds}")
