#!/usr/bin/env python3
"""Count the top's nets that cross vertical cut lines through its north strip, by class.

Reads a routed DEF of asrc_top. A net crosses a cut at x when one of its routed segments
inside the strip (above the partitions' north edge) runs from one side of x to the other.
Each crossing net is classed by the registers and ports that drive it and that it drives,
traced through buffers, inverters, delay cells and up to a few levels of other logic.

usage: cross_section.py DEF PARTITION_HEIGHT_UM [--cuts X,X,...] [--strip Y,Y] [--csv FILE] [--placed]

With --strip, the strip lies between the two given heights, as between the rows of the
derivative layout, instead of above the partitions.

With --placed, a placed DEF is read and a net counts at a cut when its pins lie on both
sides of it and all of them in the strip, an estimate before routing.

Without --cuts, the cuts are the die's centre line and the middle of every channel between
neighbouring partitions. Exits 1 when the DEF has no routed nets, no partitions or a line
that it cannot read.
"""
import argparse
import collections
import re
import sys

PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfbbp|dllrq|dlhq|dlhr|dllr)")
PASS_PINS = {"A"}

# Class of a register or port, from its name. The first match wins.
SOURCE_RULES = [
    (r"^u_capture\.capture_", "broadcast"),
    (r"^u_capture\.", "broadcast facing"),
    (r"^u_timebase\.count", "time base"),
    (r"^u_timebase\.", "time base facing"),
    (r"^u_regs\.(rate_inc|n_value|latency|channel|port_enable)", "configuration"),
    (r"^u_regs\.cfg_", "configuration facing"),
    (r"^u_regs\.(coef_write|coef_read|coef_addr|coef_wdata)", "coefficient port"),
    (r"^u_regs\.(write_issue|read_issue)", "coefficient port"),
    (r"^u_regs\.(address|write_data|write_strobe|bus_)", "register write path"),
    (r"^u_regs\.(idle_seen|overrun_seen|missed_seen|cts_seen|rvalid_seen|rdata_seen)",
     "returns"),
    (r"^u_regs\.", "register file"),
    (r"^u_mbist\.(fail_seen)", "returns"),
    (r"^u_mbist\.", "BIST bus"),
    (r"^u_(core|axi)_reset_sync", "resets"),
    (r"^u_axi_clock_mux", "clocks"),
]
PORT_RULES = [
    (r"^(core_clk|axi_clk|stream\d_clk)$", "clocks"),
    (r"^(core_rst_n|axi_rst_n|stream\d_rst_n)$", "resets"),
    (r"^up_", "upstream pins"),
    (r"^s_axi_", "AXI pins"),
    (r"^(scan_|test_mode)", "scan"),
    (r"^bist_", "BIST pins"),
    (r"^port\d_", "port pins"),
]
PARTITION_PIN_RULES = [
    (r"^(sts_|coef_rvalid|coef_rdata)", "returns"),
    (r"^mbist_fail", "returns"),
    (r"^scan_out", "scan"),
    (r"^(bc_done)", "broadcast facing"),
    (r"^out_", "port pins"),
]


def classify(name, rules):
    # A port's slice of the register file is classed as the register file's own registers.
    name = re.sub(r"^u_regs\.g_port\\?\[\d\\?\]\.u_slice\.", "u_regs.", name)
    for pattern, cls in rules:
        if re.search(pattern, name):
            return cls
    return None


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.masters = {}
        self.places = {}
        self.nets = {}          # name -> list of (inst, pin); inst 'PIN' for a port
        self.use = {}
        self.segments = {}      # name -> list of (x1, y1, x2, y2)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        m = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        self.units = float(m.group(1))
        m = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        self.die = [float(v) / self.units for v in m.groups()]
        # rows as (y, width), in um
        self.rows = [(int(y) / self.units, int(n) * int(step) / self.units) for y, n, step in
                     re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
        self.pin_places = {}
        self.pin_dirs = {}
        m = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
        for raw in (m.group(1).split(";") if m else []):
            st = " ".join(raw.split())
            n = re.match(r"^- (\S+) ", st)
            if not n:
                continue
            name = unescape(n.group(1))
            d = re.search(r"\+ DIRECTION (\w+)", st)
            self.pin_dirs[name] = d.group(1) if d else ""
            p = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", st)
            if p:
                self.pin_places[name] = (float(p.group(2)) / self.units,
                                         float(p.group(3)) / self.units)
        for section in ("COMPONENTS", "NETS"):
            m = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
            if not m:
                raise SystemExit(f"FAIL cross_section: no {section} section")
            for raw in m.group(1).split(";"):
                st = " ".join(raw.split())
                if not st:
                    continue
                if not st.startswith("- "):
                    raise SystemExit(f"FAIL cross_section: unread line in {section}: {st[:80]}")
                if section == "COMPONENTS":
                    words = st.split()
                    name, master = unescape(words[1]), words[2]
                    self.masters[name] = master
                    p = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", st)
                    if p:
                        self.places[name] = (float(p.group(2)) / self.units,
                                             float(p.group(3)) / self.units)
                else:
                    self.read_net(st)

    def partitions(self):
        """The partition instances, west to east."""
        return sorted((p for p in self.places if re.match(r"^u_port\d$", p)),
                      key=lambda p: self.places[p][0])

    def strip_bottom(self, partition_height):
        """The partitions' north edge, where the north strip begins."""
        return max(self.places[p][1] for p in self.partitions()) + partition_height

    def read_net(self, st):
        head, _, rest = st.partition(" + ")
        m = re.match(r"^- (\S+)(.*)$", head)
        name = unescape(m.group(1))
        pins = re.findall(r"\( (\S+) (\S+) \)", m.group(2))
        self.nets[name] = [(unescape(i), unescape(p)) for i, p in pins]
        use = re.search(r"\+ USE (\w+)", " + " + rest)
        self.use[name] = use.group(1) if use else "SIGNAL"
        segs = []
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", rest)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
            last = None
            for x, y in points:
                if last is None:
                    px = float(x) / self.units
                    py = float(y) / self.units
                else:
                    px = last[0] if x == "*" else float(x) / self.units
                    py = last[1] if y == "*" else float(y) / self.units
                if last is not None:
                    segs.append((last[0], last[1], px, py))
                last = (px, py)
        self.segments[name] = segs


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("def_file")
    ap.add_argument("partition_height", type=float)
    ap.add_argument("--cuts", default="")
    ap.add_argument("--strip", default="", help="the strip's south and north edges, in um")
    ap.add_argument("--csv", default="")
    ap.add_argument("--list", default="", help="print the nets of this class")
    ap.add_argument("--placed", action="store_true", help="estimate from pin places")
    args = ap.parse_args()

    d = Design(args.def_file)
    if args.placed:
        d.segments = {}
        for net, pins in d.nets.items():
            points = [d.pin_places.get(p) if i == "PIN" else d.places.get(i) for i, p in pins]
            points = [pt for pt in points if pt]
            if len(points) > 1:
                xs = [pt[0] for pt in points]
                y = min(pt[1] for pt in points)
                d.segments[net] = [(min(xs), y, max(xs), y)]
    routed = sum(1 for s in d.segments.values() if s)
    parts = d.partitions()
    if d.die is None or not routed or len(parts) != 4:
        print(f"FAIL cross_section: die {d.die}, routed nets {routed}, partitions {parts}")
        return 1
    die_x0, die_y0, die_x1, die_y1 = d.die
    if args.strip:
        strip_bottom, strip_top = (float(y) for y in args.strip.split(","))
    else:
        strip_bottom, strip_top = d.strip_bottom(args.partition_height), die_y1
    if args.cuts:
        cuts = [("x=%s" % c, float(c)) for c in args.cuts.split(",")]
    else:
        cuts = []
        # Partition width from the spacing of their origins.
        xs = [d.places[p][0] for p in parts]
        width = args.partition_height  # replaced below
        pitch = xs[1] - xs[0]
        channel = None
        for i in range(3):
            # Channel centre: half way between one partition's east edge and the next's west.
            # The east edge is the next origin minus the channel, which is the pitch minus the
            # partition width; the width comes from the LEF-less DEF as the pitch less the gap
            # between the die's west edge and the first partition (the side margin equals the
            # channel in this floorplan).
            channel = xs[0] - die_x0
            east = xs[i + 1] - channel
            cuts.append((f"channel {i}|{i + 1}", (east + xs[i + 1]) / 2))
        centre = (die_x0 + die_x1) / 2
        if all(abs(x - centre) > 1 for _, x in cuts):
            cuts.append(("die centre", centre))

    # Driver and loads of every net, and the nets on each instance pin.
    driver = {}
    inst_pins = collections.defaultdict(dict)
    outputs = {"Q", "Q_N", "X", "Y", "GCLK", "Z"}
    for net, pins in d.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            inst_pins[inst][pin] = net
    for net, pins in d.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if d.pin_dirs.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
            elif re.match(r"^u_port\d$", inst):
                if classify(pin, PARTITION_PIN_RULES) and not pin.startswith("out_ready"):
                    driver[net] = (inst, pin)
            elif pin in outputs:
                driver[net] = (inst, pin)

    def source_classes(net, depth=0, seen=None):
        """Classes of the registers and ports that drive a net."""
        seen = seen if seen is not None else set()
        if net in seen or depth > 8:
            return collections.Counter()
        seen.add(net)
        if d.use.get(net) == "CLOCK":
            return collections.Counter({"clocks": 1})
        drv = driver.get(net)
        if drv is None:
            return collections.Counter({"undriven": 1})
        inst, pin = drv
        if inst == "PIN":
            return collections.Counter({classify(pin, PORT_RULES): 1})
        if re.match(r"^u_port\d$", inst):
            return collections.Counter({classify(pin, PARTITION_PIN_RULES): 1})
        master = d.masters.get(inst, "")
        if "clk" in master or "lgcp" in master or "slgcp" in master:
            return collections.Counter({"clocks": 1})
        cls = classify(inst, SOURCE_RULES)
        if SEQUENTIAL.match(master):
            return collections.Counter({cls or "other register": 1})
        total = collections.Counter()
        for p, n in inst_pins[inst].items():
            if p in outputs or n in ("VDD", "VSS"):
                continue
            total.update(source_classes(n, depth + 1, seen))
        return total

    def net_class(net):
        counts = source_classes(net)
        counts.pop("undriven", None)
        if not counts:
            return "unknown"
        # A net that mixes classes is named after its largest share.
        return counts.most_common(1)[0][0]

    loads = collections.defaultdict(list)
    for net, pins in d.nets.items():
        for inst, pin in pins:
            if (inst, pin) != driver.get(net):
                loads[net].append((inst, pin))

    def position(inst, pin):
        if inst == "PIN":
            return d.pin_places.get(pin)
        return d.places.get(inst)

    def root(net):
        """The first driver behind buffers, inverters and delay cells."""
        seen = set()
        while net not in seen:
            seen.add(net)
            drv = driver.get(net)
            if drv is None or drv[0] == "PIN" or not PASS_THROUGH.match(d.masters.get(drv[0], "")):
                return drv
            net = inst_pins[drv[0]].get("A")
            if net is None:
                return drv
        return None

    def terminals(net, seen=None):
        """The loads of a net behind buffers, inverters and delay cells."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in loads[net]:
            master = d.masters.get(inst, "")
            if inst != "PIN" and PASS_THROUGH.match(master) and pin == "A":
                for out in ("X", "Y"):
                    if out in inst_pins[inst]:
                        found += terminals(inst_pins[inst][out], seen)
            else:
                found.append((inst, pin))
        return found

    def is_scan_pin(inst, pin):
        return pin in ("SCD", "SCE") or pin.startswith("scan_") or (inst == "PIN" and pin.startswith("scan_"))

    def crossing_class(net, x):
        """A net whose loads beyond the cut are only scan-in pins is a scan stitch."""
        drv = root(net)
        here = position(*drv) if drv else None
        if here is None:
            return net_class(net)
        far = [t for t in terminals(net) if position(*t) and (position(*t)[0] < x) != (here[0] < x)]
        if far and all(is_scan_pin(*t) for t in far):
            return "scan stitch"
        return net_class(net)

    table = collections.defaultdict(lambda: collections.Counter())
    listing = collections.defaultdict(list)
    for net, segs in d.segments.items():
        if net in ("VDD", "VSS") or not segs:
            continue
        crossed = []
        for label, x in cuts:
            for x1, y1, x2, y2 in segs:
                if min(y1, y2) < strip_bottom or max(y1, y2) > strip_top:
                    continue
                if min(x1, x2) < x < max(x1, x2):
                    crossed.append(label)
                    break
        if crossed:
            for label in crossed:
                cls = crossing_class(net, dict(cuts)[label])
                table[label][cls] += 1
                listing[(label, cls)].append(net)

    classes = sorted({c for t in table.values() for c in t},
                     key=lambda c: (-sum(t[c] for t in table.values()), c))
    labels = [label for label, _ in cuts]
    print(f"strip from y = {strip_bottom:.2f} um to {strip_top:.2f} um, the die's north edge at {die_y1:.2f} um")
    print("cuts: " + ", ".join(f"{label} at x = {x:.2f} um" for label, x in cuts))
    width = max(len(c) for c in classes + ["class"])
    print(f"{'class':{width}} " + " ".join(f"{label:>14}" for label in labels))
    for c in classes:
        print(f"{c:{width}} " + " ".join(f"{table[label][c]:14d}" for label in labels))
    print(f"{'total':{width}} " + " ".join(f"{sum(table[label].values()):14d}" for label in labels))
    if args.csv:
        with open(args.csv, "w") as f:
            f.write("class," + ",".join(labels) + "\n")
            for c in classes:
                f.write(c + "," + ",".join(str(table[label][c]) for label in labels) + "\n")
    if args.list:
        for (label, cls), nets in sorted(listing.items()):
            if cls == args.list:
                print(f"{label}: " + " ".join(nets[:200]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
