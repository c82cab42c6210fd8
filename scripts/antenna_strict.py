#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Rule names that every complete report of the antenna deck declares.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"])

# Each cumulative rule reports its ratio under the property of its own step.
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for metal, name in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{metal}"] = RATIO_OF[f"Ant.e_{metal}"] = name
for via, name in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{via}"] = RATIO_OF[f"Ant.f_{via}"] = name


# REPORT
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL cannot read report {path}: {error}")
    declared = {element.findtext("name") for element in root.iter("category")}
    missing = [rule for rule in RULES if rule not in declared]
    if missing:
        sys.exit(f"FAIL report {path} is incomplete, no rule {', '.join(missing)}")
    top_cell = root.findtext("top-cell", "")
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        points = None
        properties = {}
        for value in values:
            shape = re.match(r"(?:polygon|box|edge-pair|edge): \((.*)\)", value)
            if shape and points is None:
                points = [tuple(float(number) for number in pair.split(","))
                          for pair in re.split(r"[;/|]", shape.group(1)) if "," in pair]
            prop = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if prop:
                properties[prop.group(1)] = float(prop.group(2))
        if rule not in declared or not points:
            sys.exit(f"FAIL report {path} has a marker that cannot be read: {rule} {values[:1]}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        ratio = properties.get(RATIO_OF.get(rule, ""))
        cell = item.findtext("cell", "").strip("'")
        markers.append({"rule": rule, "cell": cell, "x": x, "y": y, "ratio": ratio})
    return markers, top_cell


# LAYOUT NEAR A MARKER
def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE (\S+) BY (\S+) ;", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_inputs(paths):
    inputs = {}
    for path in paths:
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", open(path).read(), re.S):
            inputs[name] = set(re.findall(r"\n\s*PIN (\S+)\s*\n\s*DIRECTION INPUT", body))
    return inputs


BUCKET = 20.0


class Layout:
    def __init__(self, path, sizes, inputs):
        text = open(path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.buckets = {}
        self.masters = {}
        section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
        for name, master, x, y, orientation in re.findall(
                r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section):
            width, height = sizes.get(master, (0.0, 0.0))
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / units, int(y) / units
            entry = (x, y, x + width, y + height, name, master, orientation)
            for column in range(int(x // BUCKET), int((x + width) // BUCKET) + 1):
                for row in range(int(y // BUCKET), int((y + height) // BUCKET) + 1):
                    self.buckets.setdefault((column, row), []).append(entry)
            self.masters[name] = master
        self.nets = {}
        section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
        for net, pins in re.findall(r"\n\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section):
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", pins):
                if pin in inputs.get(self.masters.get(instance), ()):
                    self.nets.setdefault(instance, []).append(f"{pin}={net}")

    def find(self, x, y):
        for x1, y1, x2, y2, name, master, orientation in self.buckets.get((int(x // BUCKET), int(y // BUCKET)), []):
            if x1 <= x <= x2 and y1 <= y <= y2:
                return name, master, orientation, x - x1, y - y1, x2 - x1, y2 - y1
        return None


def near(layout, name, master):
    nets = layout.nets.get(name, [])
    return f"{master} {' '.join(nets)}" if len(nets) <= 6 else f"{master} with {len(nets)} input nets"


# A marker that is the same in every placement of a cell is reported once, in that cell's own
# coordinates: a partition's is named by the partition and its instance there, and one inside
# a memory by the memory alone.
def describe(marker, top, blocks, top_cell):
    if marker["cell"] != top_cell:
        inner = blocks[marker["cell"]].find(marker["x"], marker["y"]) if marker["cell"] in blocks else None
        if inner:
            return f"{marker['cell']}/{inner[0]}", near(blocks[marker["cell"]], inner[0], inner[1])
        return f"{marker['cell']}:{marker['x']:.2f},{marker['y']:.2f}", "-"
    found = top.find(marker["x"], marker["y"]) if top else None
    if not found:
        return f"{marker['x']:.2f},{marker['y']:.2f}", "-"
    name, master, orientation, dx, dy, width, height = found
    if master in blocks:
        if orientation.startswith("F"):
            dx = width - dx
        if orientation in ("S", "FS"):
            dx, dy = width - dx, height - dy
        inner = blocks[master].find(dx, dy)
        if inner:
            return f"{name}/{inner[0]}", near(blocks[master], inner[0], inner[1])
        return name, master
    return name, near(top, name, master)


# STANDING RATIOS
# A row gives the level, the rule, the instance and the highest ratio that may stand there,
# followed by its reason.
def read_standing(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) < 5:
            sys.exit(f"FAIL {path}:{number}: a standing ratio needs level, rule, instance, ratio and reason")
        rows.append({"level": fields[0], "rule": fields[1], "instance": fields[2],
                     "ratio": float(fields[3]), "reason": fields[4], "used": False})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--standing", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a partition inside the layout")
    args = parser.parse_args()

    markers, top_cell = read_report(args.report)
    standing = read_standing(args.standing)
    top = None
    blocks = {}
    if markers and args.def_path:
        sizes = read_sizes(args.lef)
        inputs = read_inputs(args.lef)
        top = Layout(args.def_path, sizes, inputs)
        for block in args.block:
            master, path = block.split("=", 1)
            blocks[master] = Layout(path, sizes, inputs)

    # SUMMARY BY RULE
    failures = 0
    by_rule = {}
    for marker in markers:
        marker["instance"], marker["near"] = describe(marker, top, blocks, top_cell)
        row = next((row for row in standing if row["level"] == args.level and row["rule"] == marker["rule"]
                    and row["instance"] == marker["instance"]
                    and marker["ratio"] is not None and marker["ratio"] <= row["ratio"]), None)
        marker["standing"] = row
        if row:
            row["used"] = True
        else:
            failures += 1
        by_rule.setdefault(marker["rule"], []).append(marker)

    gates = len({(marker["cell"], marker["x"], marker["y"]) for marker in markers})
    print(f"STRICT ANTENNA {args.level}: {len(markers)} markers on {gates} gates, report {args.report}")
    if by_rule:
        print(f"{'rule':<16} {'count':>5} {'worst':>8}  {'x_um':>9} {'y_um':>9}  instance, cell and input nets")
    for rule in RULES:
        if rule not in by_rule:
            continue
        group = by_rule[rule]
        worst = max(group, key=lambda marker: marker["ratio"] or 0.0)
        ratio = f"{worst['ratio']:.1f}" if worst["ratio"] is not None else "-"
        print(f"{rule:<16} {len(group):>5} {ratio:>8}  {worst['x']:>9.2f} {worst['y']:>9.2f}  "
              f"{worst['instance']} {worst['near']}")
    for marker in markers:
        ratio = f"{marker['ratio']:.1f}" if marker["ratio"] is not None else "-"
        if marker["standing"]:
            print(f"STANDING {marker['rule']} {marker['instance']} ratio {ratio}: {marker['standing']['reason']}")
        else:
            print(f"FAIL {marker['rule']} {marker['instance']} ratio {ratio} at "
                  f"{marker['x']:.2f},{marker['y']:.2f} {marker['near']}")

    # Rows that nothing matches any more must go, so that the list stays the layout's own.
    for row in standing:
        if row["level"] == args.level and not row["used"]:
            print(f"FAIL standing row {row['rule']} {row['instance']} matches no marker and must be removed")
            failures += 1

    if failures:
        print(f"FAIL strict antenna {args.level}: {failures} findings")
        return 1
    if markers:
        print(f"PASS strict antenna {args.level}: {len(markers)} markers, all standing with a reason")
    else:
        print(f"PASS strict antenna {args.level}: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
