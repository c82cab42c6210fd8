#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

netlist, *libraries = sys.argv[1:]

areas = {}
for library in libraries:
    text = open(library).read()
    for name, area in re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?area\s*:\s*([\d.]+)', text):
        areas[name] = float(area)

counts = defaultdict(int)
unit_area = defaultdict(float)
macros = 0
instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(')
for line in open(netlist):
    match = instance.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    master, name = match.groups()
    if not master.startswith("sg13g2_"):
        macros += 1
        continue
    name = name.lstrip("\\")
    unit = name.split(".")[0] if "." in name else "asrc_port (own)"
    counts[unit] += 1
    unit_area[unit] += areas.get(master, 0.0)

print(f"{'unit':<20} {'cells':>8} {'area um2':>12}")
for unit in sorted(counts, key=lambda key: -counts[key]):
    print(f"{unit:<20} {counts[unit]:>8} {unit_area[unit]:>12.0f}")
print(f"{'total':<20} {sum(counts.values()):>8} {sum(unit_area.values()):>12.0f}")
print(f"macros: {macros}")
