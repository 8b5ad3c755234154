#!/usr/bin/env python3
# RTL copy with one output flop left without reset

import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rtl_dir")
parser.add_argument("output_dir")
args = parser.parse_args()

source = pathlib.Path(args.rtl_dir)
target = pathlib.Path(args.output_dir)
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

# Drop the reset assignment of vtx_valid
path = target / "output_buffer.sv"
lines = path.read_text().splitlines(keepends=True)
matches = [index for index, line in enumerate(lines) if line.strip() == "vtx_valid <= 1'b0;"]
if len(matches) != 1:
    sys.exit(f"drop_reset: expected one reset of vtx_valid in {path}, found {len(matches)}")
del lines[matches[0]]
path.write_text("".join(lines))
print(f"drop_reset: removed the reset of vtx_valid from {path}, line {matches[0] + 1}")
