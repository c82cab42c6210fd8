#!/usr/bin/env python3
"""Cells that the layout added to the top, its strip's density and its longest nets.

usage: layout_figures.py DEF SYNTH_NETLIST STDCELL_LEF PARTITION_HEIGHT_UM

The north strip is every row above the partitions. Its density counts the cells in it,
fill and partitions left out, over the area of those rows.
"""
import collections
import math
import re
import sys

from cross_section import Design

KINDS = [
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("clock tree buffers", lambda name, master: name.startswith("clk") or "_clock_delay_" in name),
    ("delay cells", lambda name, master: master.startswith("sg13g2_dlygate")),
    ("buffers", lambda name, master: master.startswith("sg13g2_buf")),
    ("inverters", lambda name, master: master.startswith("sg13g2_inv")),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("fill", lambda name, master: master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")),
    ("partitions", lambda name, master: not master.startswith("sg13g2_")),
]


def kind_of(name, master):
    for kind, test in KINDS:
        if test(name, master):
            return kind
    return "logic"


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    design = Design(sys.argv[1])
    lef = open(sys.argv[3]).read()
    sizes = {m.group(1): float(m.group(2)) * float(m.group(3))
             for m in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef, re.M | re.S)}
    site = re.search(r"^SITE\s+CoreSite.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.M | re.S)
    row_height = float(site.group(2))
    netlist = open(sys.argv[2]).read()
    synthesized = collections.Counter(
        kind_of(name, master)
        for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", netlist, re.M))
    placed = collections.Counter(kind_of(name, master) for name, master in design.masters.items())
    if not placed or not synthesized:
        print("FAIL layout_figures: no cells read")
        return 1
    print(f"{'cells':22} {'synthesized':>12} {'routed':>8}")
    for kind, _ in KINDS + [("logic", None)]:
        print(f"{kind:22} {synthesized[kind]:12d} {placed[kind]:8d}")
    added = sum(placed[k] - synthesized[k] for k in ("buffers", "inverters", "delay cells",
                                                       "hold buffers", "clock tree buffers"))
    print(f"buffers, inverters and delay cells added by the layout: {added}")

    strip_bottom = design.strip_bottom(float(sys.argv[4]))
    strip_rows = [(y, width) for y, width in design.rows if y >= strip_bottom]
    strip_area = sum(width for y, width in strip_rows) * row_height
    cells = 0.0
    missing = set()
    for name, master in design.masters.items():
        kind = kind_of(name, master)
        if kind in ("fill", "partitions") or design.places.get(name, (0, 0))[1] < strip_bottom:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        cells += sizes[master]
    if missing or not strip_rows:
        print(f"FAIL layout_figures: no size for {sorted(missing)} or no strip rows")
        return 1
    height = len({y for y, width in strip_rows}) * row_height
    print(f"north strip: {height:.2f} um of rows, {strip_area:,.0f} um2, cells {cells:,.0f} um2, "
          f"density {100 * cells / strip_area:.1f}%")

    lengths = []
    for net, segments in design.segments.items():
        if net in ("VDD", "VSS"):
            continue
        length = sum(math.hypot(x2 - x1, y2 - y1) for x1, y1, x2, y2 in segments)
        lengths.append((length, net))
    lengths.sort(reverse=True)
    print("longest routed nets (um):")
    for length, net in lengths[:5]:
        print(f"  {length:10.1f} {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
