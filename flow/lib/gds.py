import argparse
import glob
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--block", action="append", default=[])
arguments = parser.parse_args()

# LAYERS AND VIAS
# The technology's LEF paths are given in full, because the .lyt counts them
# from the DEF's folder and a GDS streamed from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + arguments.lef
)

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# HARDENED BLOCKS
# The DEF reader finds no macro for a hardened block in the layout tool's
# abstract LEF and places a dummy of no size, so that a block turned FS lay
# one block height below its place. Each block instance is placed again
# from the DEF's location and orientation, with the block's size from its
# LEF.
blocks = set()
for name in arguments.block:
    block = db.Layout()
    block.read(name)
    blocks.add(block.top_cell().name)
sizes = {}
for name in arguments.lef:
    for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(name).read(), re.S):
        if macro in blocks:
            sizes[macro] = (float(width), float(height))
missing = blocks - set(sizes)
if missing:
    sys.exit("blocks without a size in the LEF: " + " ".join(sorted(missing)))
turns = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}
definition = open(arguments.def_file).read()
def_units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", definition).group(1))
placements = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", definition)
for cell_name in sizes:
    cell = layout.cell(cell_name)
    if cell is None:
        continue
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            instance.delete()
    width, height = (round(value / layout.dbu) for value in sizes[cell_name])
    placed = 0
    for instance_name, master, x, y, orientation in placements:
        if master != cell_name:
            continue
        if orientation not in turns:
            sys.exit(f"{instance_name}: orientation {orientation} of a hardened block is not handled")
        turn = db.Trans(*turns[orientation], 0, 0)
        box = turn * db.Box(0, 0, width, height)
        left = round(int(x) / def_units / layout.dbu)
        bottom = round(int(y) / def_units / layout.dbu)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(*turns[orientation], left - box.left, bottom - box.bottom)))
        placed += 1
    print("BLOCK", cell_name, "instances", placed)

# CELL LAYOUTS
# Every cell but the top and the vias is emptied and filled again, first
# from each hardened block's own GDS and then from the kit's GDS for the
# cells that are still empty.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in arguments.block:
    layout.read(name)
kit = db.Layout()
for name in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    kit.read(name)
for cell in layout.each_cell():
    source = kit.cell(cell.name)
    if cell.is_empty() and source is not None:
        cell.copy_shapes(source)

# The memories have no layout in the kit and stay empty. Any other empty cell
# is an error.
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)
missing = [cell.name for cell in merged.each_cell()
           if cell.is_empty() and not re.match(r"fake(ram|regfile)_", cell.name)]
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)))

# Written without time stamps, so that the same layout gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(arguments.gds_file, save)
print("GDS", arguments.gds_file, "cells", merged.cells())
