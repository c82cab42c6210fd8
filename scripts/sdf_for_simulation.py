#!/usr/bin/env python3
import argparse
import re
import sys

MACRO_PREFIX = "RM_IHPSG13_"

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--netlist", action="append", default=[])
arguments = parser.parse_args()

# NAMES WITH A SLASH
# The timer writes a partition's cells as flat names with an escaped divider (u_port0\/name).
# That is read back as a divider, which is exact only while no name of either netlist holds a
# slash of its own.
for path in arguments.netlist:
    with open(path) as file:
        slashed = [name for name in re.findall(r"\\(\S+)", file.read()) if "/" in name]
    if slashed:
        sys.exit(f"{path}: {len(slashed)} names hold a slash, such as {slashed[0]}")

# HIERARCHY AND BIST READ ARCS
# The memories' Liberty times A_DOUT from A_CLK alone, also for BIST reads, and the kit's
# model then takes the default of 1 ns for its A_BIST_CLK path. Both pins take the same
# clock, so each A_CLK row is written again for A_BIST_CLK.
dividers = 0
copied = 0
macros = 0
cell_type = ""
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        if "\\/" in line:
            dividers += line.count("\\/")
            line = line.replace("\\/", "/")
        if "(CELLTYPE " in line:
            cell_type = line.split('"')[1]
            macros += cell_type.startswith(MACRO_PREFIX)
        target.write(line)
        if cell_type.startswith(MACRO_PREFIX) and "(IOPATH A_CLK A_DOUT[" in line:
            target.write(line.replace("(IOPATH A_CLK ", "(IOPATH A_BIST_CLK "))
            copied += 1

print(f"SDF {dividers} dividers restored, {macros} memories, {copied} BIST read arcs copied")
if dividers == 0 or macros == 0 or copied == 0:
    sys.exit("the SDF has no partition cells or no memory read arcs")
