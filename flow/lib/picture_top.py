"""Composes the top's picture with the routed partition drawn into each of
its instances, and scales it to the README's width."""
import re
import subprocess
import sys

top_def, top_png, partition_def, partition_png, resolution, width, out = sys.argv[1:]
resolution = float(resolution)


def die_height(path):
    with open(path) as handle:
        text = handle.read(2_000_000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return units, (box[3] - box[1]) / units


units, top_height = die_height(top_def)
_, partition_height = die_height(partition_def)

placements = []
with open(top_def) as handle:
    for line in handle:
        match = re.match(r"\s*- (\S+) spgemm_partition \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", line)
        if match:
            placements.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)))
if len(placements) != 8:
    sys.exit(f"expected 8 partition instances in {top_def}, found {len(placements)}")

command = ["convert", top_png]
for name, x, y, orient in placements:
    flips = {"N": [], "FS": ["-flip"], "FN": ["-flop"], "S": ["-flip", "-flop"]}
    if orient not in flips:
        sys.exit(f"{name}: orientation {orient} is not drawn")
    left = round(x / resolution)
    row = round((top_height - y - partition_height) / resolution)
    command += ["(", partition_png, *flips[orient], ")", "-geometry", f"+{left}+{row}", "-composite"]
command += ["-resize", f"{width}x", out]
subprocess.run(command, check=True)
