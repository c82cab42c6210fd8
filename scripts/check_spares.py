"""Spare cells of a level: placed once, then kept in place, tied and unread to the end."""

import re
import sys
from collections import Counter

PREFIX = "spare_"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def group_of(name):
    if "_tie_" in name:
        return name.split("_tie_")[0]
    return name.rsplit("_", 2)[0]


def read_def(path):
    """Components with master, status, place and orientation, each spare pin's net, and rows."""
    components = {}
    pins = {}
    rows = []
    units = 1000
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\b", line):
                section = line.split()[0]
                statement = ""
            elif line.startswith("END "):
                section = None
            elif section in ("COMPONENTS", "NETS"):
                statement += line.rstrip("\n") + " "
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "COMPONENTS":
                    match = COMPONENT.match(text)
                    if not match:
                        continue
                    name, master, rest = match.groups()
                    place = PLACEMENT.search(rest)
                    if not place:
                        raise SystemExit(f"FAIL spares: {name} has no placement in {path}")
                    status, x, y, orientation = place.groups()
                    components[name] = (master, status, int(x), int(y), orientation)
                else:
                    words = text.split()
                    net = words[1]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if instance.startswith(PREFIX):
                            pins[(instance, pin)] = net
    return components, pins, units, rows


def read_sizes(lefs):
    """Width and height in um of every LEF macro, and the row site's height."""
    sizes = {}
    site_height = None
    for path in lefs:
        master = None
        site = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master, site = words[1], False
                elif len(words) >= 2 and words[0] == "SITE" and words[1] == "CoreSite":
                    master, site = None, True
                elif len(words) >= 4 and words[0] == "SIZE":
                    if master:
                        sizes[master] = (float(words[1]), float(words[3]))
                    elif site:
                        site_height = float(words[3])
    return sizes, site_height


def free_row_area(rows, blocks, units, site_height):
    """Row area in um2 that no macro or partition covers."""
    total = 0.0
    height = site_height * units
    for x, y, count, step in rows:
        west, east = x, x + count * step
        covered = 0
        for block_west, block_south, block_east, block_north in blocks:
            if block_south < y + height and y < block_north:
                covered += max(0, min(east, block_east) - max(west, block_west))
        total += (east - west - covered) * height
    return total / units / units


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: check_spares.py LEVEL PLACED_DEF FINAL_DEF LEF...")
    level, placed_path, final_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    placed, _, _, _ = read_def(placed_path)
    final, pins, units, rows = read_def(final_path)
    sizes, site_height = read_sizes(lefs)
    if not rows or not site_height:
        raise SystemExit(f"FAIL spares {level}: no rows in {final_path} or no CoreSite in the LEFs")

    faults = []
    spares = {name: value for name, value in placed.items() if name.startswith(PREFIX)}
    if not spares:
        faults.append(f"no spare cell in {placed_path}")
    for name, (master, _, x, y, orientation) in sorted(spares.items()):
        if name not in final:
            faults.append(f"{name} was removed")
            continue
        final_master, status, final_x, final_y, final_orientation = final[name]
        if final_master != master:
            faults.append(f"{name} was resized from {master} to {final_master}")
        if (final_x, final_y, final_orientation) != (x, y, orientation):
            faults.append(f"{name} moved from {x} {y} {orientation} to {final_x} {final_y} {final_orientation}")
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
    for name in final:
        if name.startswith(PREFIX) and name not in spares:
            faults.append(f"{name} was added after placement")

    # a flip-flop's clock on a clock net, every other connected pin on its own group's ties
    for (instance, pin), net in sorted(pins.items()):
        if pin == "CLK":
            if net.startswith(PREFIX):
                faults.append(f"{instance}/CLK is on {net}, not on a clock")
        elif not net.startswith(group_of(instance) + "_tie_"):
            faults.append(f"{instance}/{pin} is on {net}, not on a tie of its group")
    tie_loads = Counter(net for (instance, pin), net in pins.items() if "_tie_" not in instance and pin != "CLK")
    for net, loads in sorted(tie_loads.items()):
        if loads > 6:
            faults.append(f"{net} ties {loads} inputs, more than 6")

    counts = Counter(value[0] for value in spares.values())
    missing = [master for master in counts if master not in sizes]
    if missing:
        faults.append(f"no LEF size for {', '.join(missing)}")
    for fault in faults:
        print(f"FAIL spares {level}: {fault}")
    if faults:
        raise SystemExit(1)

    fill = ("sg13g2_fill_", "sg13g2_decap_")
    area = {master: width * height for master, (width, height) in sizes.items()}
    cell_area = sum(area[value[0]] for value in final.values()
                    if value[0] in area and not value[0].startswith(fill) and value[0].startswith("sg13g2_"))
    spare_area = sum(area[master] * count for master, count in counts.items())
    blocks = []
    for master, _, x, y, orientation in final.values():
        if master.startswith("sg13g2_"):
            continue
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        blocks.append((x, y, x + round(width * units), y + round(height * units)))
    free = free_row_area(rows, blocks, units, site_height)
    core_west = min(x for x, _, _, _ in rows)
    core_south = min(y for _, y, _, _ in rows)
    core_east = max(x + count * step for x, _, count, step in rows)
    core_north = max(y for _, y, _, _ in rows) + site_height * units
    core = (core_east - core_west) * (core_north - core_south) / units / units
    block_area = sum(area[master] for master, *_ in final.values() if not master.startswith("sg13g2_"))
    groups = len({group_of(name) for name in spares})
    print(f"SPARES {level}: {len(spares)} cells in {groups} groups, {spare_area:.1f} um2, "
          f"{100 * spare_area / cell_area:.2f}% of {cell_area:.0f} um2 of standard cells")
    print(f"SPARES {level}: standard-cell utilization {100 * cell_area / free:.2f}% with spares, "
          f"{100 * (cell_area - spare_area) / free:.2f}% without, of {free:.0f} um2 of rows beside "
          f"{len(blocks)} macros or partitions")
    print(f"SPARES {level}: utilization {100 * (cell_area + block_area) / core:.2f}% with spares, "
          f"{100 * (cell_area - spare_area + block_area) / core:.2f}% without, cells and macros over "
          f"{core:.0f} um2 of core")
    for master, count in sorted(counts.items()):
        print(f"SPARES {level}: {master} {count}")
    print(f"PASS spares {level}: every spare cell as placed and fixed, its inputs on its group's ties "
          "but the flip-flops' clocks, its outputs open")


if __name__ == "__main__":
    main()
