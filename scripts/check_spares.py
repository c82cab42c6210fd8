"""Spare cells of a level: kept in place, and tied and unread but for the pins a change list rewires."""

import re
import sys
from collections import Counter

PREFIX = "spare_"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TIE_NET = re.compile(r"(.+)_tie_(lo|hi)_\d+_net")


def group_of(name):
    if "_tie_" in name:
        return name.split("_tie_")[0]
    return name.rsplit("_", 2)[0]


def on_tie(net, group):
    match = TIE_NET.fullmatch(net or "")
    return bool(match) and match.group(1) == group


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_def(path, watched=frozenset()):
    """Components with master, status, place and orientation, rows, every net's name, and the
    net of each pin of a spare cell or of a watched instance."""
    components = {}
    pins = {}
    nets = set()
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
                    components[unescape(name)] = (master, status, int(x), int(y), orientation)
                else:
                    if "+ ROUTED" in text:
                        text = text[:text.index("+ ROUTED")]
                    net = unescape(text.split()[1])
                    nets.add(net)
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        instance = unescape(instance)
                        if instance.startswith(PREFIX) or instance in watched:
                            pins[(instance, pin)] = net
    return components, pins, nets, units, rows


def read_changes(path):
    """New nets and the net of each pin that a change list moves."""
    new_nets = []
    moves = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "new_net" and len(words) == 2:
                new_nets.append(words[1])
            elif words[0] == "connect" and len(words) == 4:
                if (words[1], words[2]) in moves:
                    raise SystemExit(f"FAIL spares: {path} line {number} moves {words[1]}/{words[2]} a second time")
                moves[(words[1], words[2])] = words[3]
            else:
                raise SystemExit(f"FAIL spares: {path} line {number} is neither new_net nor connect")
    return new_nets, moves


def read_lefs(lefs):
    """Width and height in um of every LEF macro, its signal pins by direction, and the row
    site's height."""
    sizes = {}
    directions = {}
    site_height = None
    for path in lefs:
        master = None
        pin = None
        site = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master, pin, site = words[1], None, False
                    directions[master] = {}
                elif words == ["SITE", "CoreSite"]:
                    master, site = None, True
                elif len(words) >= 4 and words[0] == "SIZE":
                    if master:
                        sizes[master] = (float(words[1]), float(words[3]))
                    elif site:
                        site_height = float(words[3])
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    directions[master].pop(pin, None)
                elif master and pin and words == ["END", pin]:
                    pin = None
    return sizes, directions, site_height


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


def is_free(name, master, pins, directions):
    """As the ECO stage takes a spare: every input but the clock on a tie of its group, every
    output open."""
    group = group_of(name)
    for pin, direction in directions[master].items():
        net = pins.get((name, pin))
        if pin == "CLK":
            continue
        if direction == "OUTPUT":
            if net is not None:
                return False
        elif not on_tie(net, group):
            return False
    return True


def write_listing(path, spares, pins, sizes, directions, units, changed):
    """One row a group: its box in um, its cells by kind, its flip-flops' clock net, and which
    of its cells are in use and which are free, by their names within the group."""
    groups = {}
    for name, (master, _, x, y, orientation) in spares.items():
        groups.setdefault(group_of(name), []).append((name, master, x, y, orientation))
    source = "the final DEF and the change list" if changed else "the final DEF"
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/check_spares.py from {source}; do not edit.\n")
        handle.write("group,west_um,south_um,east_um,north_um,cells,flip_flop_clock,used,free\n")
        for group in sorted(groups):
            cells = groups[group]
            boxes = []
            for _, master, x, y, orientation in cells:
                width, height = sizes[master]
                boxes.append((x, y, x + round(width * units), y + round(height * units)))
            kinds = Counter(master for _, master, *_ in cells)
            clocks = sorted({pins[(name, "CLK")] for name, *_ in cells if (name, "CLK") in pins})
            logic = sorted(name for name, *_ in cells if "_tie_" not in name)
            used = [name for name in logic if not is_free(name, spares[name][0], pins, directions)]
            free = [name for name in logic if name not in used]
            handle.write(",".join([
                group,
                f"{min(box[0] for box in boxes) / units:.2f}",
                f"{min(box[1] for box in boxes) / units:.2f}",
                f"{max(box[2] for box in boxes) / units:.2f}",
                f"{max(box[3] for box in boxes) / units:.2f}",
                " ".join(f"{master}:{count}" for master, count in sorted(kinds.items())),
                " ".join(clocks),
                " ".join(name[len(group) + 1:] for name in used),
                " ".join(name[len(group) + 1:] for name in free),
            ]) + "\n")


def main():
    arguments = sys.argv[1:]
    listing = None
    changes = None
    while arguments[:1] in (["--list"], ["--changes"]) and len(arguments) > 1:
        if arguments[0] == "--list":
            listing = arguments[1]
        else:
            changes = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 4:
        raise SystemExit("usage: check_spares.py [--list CSV] [--changes TCL] LEVEL PLACED_DEF FINAL_DEF LEF...")
    level, placed_path, final_path, lefs = arguments[0], arguments[1], arguments[2], arguments[3:]
    new_nets, moves = read_changes(changes) if changes else ([], {})
    placed, _, _, _, _ = read_def(placed_path)
    final, pins, nets, units, rows = read_def(final_path, {instance for instance, _ in moves})
    sizes, directions, site_height = read_lefs(lefs)
    if not rows or not site_height:
        raise SystemExit(f"FAIL spares {level}: no rows in {final_path} or no CoreSite in the LEFs")

    # PLACEMENT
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
    counts = Counter(value[0] for value in spares.values())
    missing = [master for master in counts if master not in sizes or master not in directions]
    if missing:
        faults.append(f"no LEF macro for {', '.join(missing)}")

    # PINS THE CHANGE LIST MOVES
    for net in new_nets:
        if net not in nets:
            faults.append(f"new net {net} of the change list is not in the layout")
    for (instance, pin), net in sorted(moves.items()):
        if instance.startswith(PREFIX) and instance not in spares:
            faults.append(f"the change list moves {instance}/{pin}, but {instance} is no spare cell of the placed layout")
        elif instance not in final:
            faults.append(f"the change list moves {instance}/{pin}, but {instance} is not in the layout")
        elif pins.get((instance, pin)) != net:
            faults.append(f"{instance}/{pin} is on {pins.get((instance, pin), 'no net')}, "
                          f"but the change list moves it to {net}")

    # EVERY OTHER SPARE PIN
    # A tie drives its own net. The flip-flops' clocks stay on the clock beside their group
    # from placement on, so they are held to a clock net and not to a tie.
    for name, (master, *_) in sorted(spares.items()):
        if name not in final or master in missing:
            continue
        group = group_of(name)
        for pin, direction in sorted(directions[master].items()):
            if (name, pin) in moves:
                continue
            net = pins.get((name, pin))
            shown = net or "no net"
            if "_tie_" in name:
                if net != f"{name}_net":
                    faults.append(f"{name}/{pin} is on {shown}, not on {name}_net")
            elif pin == "CLK":
                if net is None or net.startswith(PREFIX):
                    faults.append(f"{name}/CLK is on {shown}, not on a clock")
            elif direction == "OUTPUT":
                if net is not None:
                    faults.append(f"{name}/{pin} drives {net}, and the change list does not move it")
            elif not on_tie(net, group):
                faults.append(f"{name}/{pin} is on {shown}, not on a tie of its group, "
                              "and the change list does not move it")
    tie_loads = Counter(net for (instance, pin), net in pins.items()
                        if instance.startswith(PREFIX) and "_tie_" not in instance and TIE_NET.fullmatch(net))
    for net, loads in sorted(tie_loads.items()):
        if loads > 6:
            faults.append(f"{net} ties {loads} inputs, more than 6")

    for fault in faults:
        print(f"FAIL spares {level}: {fault}")
    if faults:
        raise SystemExit(1)

    # AREA AND UTILIZATION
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
    used = sorted(name for name, (master, *_) in spares.items()
                  if "_tie_" not in name and not is_free(name, master, pins, directions))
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
    in_use = f"{len(used)} cells in use in {len({group_of(name) for name in used})} groups"
    if listing:
        write_listing(listing, spares, pins, sizes, directions, units, changes is not None)
    if changes:
        print(f"SPARES {level}: {in_use}, {len(moves)} pins moved by the change list")
        print(f"PASS spares {level}: every spare cell as placed and fixed, every pin that the change list "
              "moves on its net, every other input on its group's ties but the flip-flops' clocks, every "
              "other output open")
    else:
        print(f"SPARES {level}: {in_use}, no change list")
        print(f"PASS spares {level}: every spare cell as placed, fixed and free, with every input on its "
              "group's ties but the flip-flops' clocks and every output open")


if __name__ == "__main__":
    main()
