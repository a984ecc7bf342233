"""Read a hand-off GDS back and print one READBACK line.

The line gives the top cell, its outline in um, the number of cells, the
cells that the top instantiates and that hold no shape, and the outline of
the LEF abstract for comparison. The script fails when the top cell is
missing or the outlines differ by more than one manufacturing grid.
"""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("design")
parser.add_argument("lef_file")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds_file)
top = layout.cell(arguments.design)
if top is None:
    sys.exit(f"FAIL readback {arguments.design}: no cell of that name in {arguments.gds_file}")

# An empty cell is one with no shape on any layer, below it included. The
# memories have no layout in the kit and are expected to be empty.
empty = set()
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.bbox().empty():
        empty.add(child.name)

with open(arguments.lef_file) as lef:
    match = re.search(r"MACRO\s+" + re.escape(arguments.design) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S)
if match is None:
    sys.exit(f"FAIL readback {arguments.design}: no SIZE for the macro in {arguments.lef_file}")
lef_size = (float(match.group(1)), float(match.group(2)))

# The outline is the bounding box of every shape, which the die's
# boundary layer spans.
box = top.dbbox()
gds_size = (round(box.width(), 3), round(box.height(), 3))
grid = 0.001 * 1.5
differs = any(abs(a - b) > grid for a, b in zip(gds_size, lef_size))
print(
    f"READBACK {arguments.design} gds_top {top.name} gds_size {gds_size[0]}x{gds_size[1]} "
    f"lef_size {lef_size[0]}x{lef_size[1]} cells {layout.cells()} "
    f"empty_children {{{' '.join(sorted(empty))}}}"
)
if differs:
    sys.exit(f"FAIL readback {arguments.design}: the GDS outline differs from the LEF's")
