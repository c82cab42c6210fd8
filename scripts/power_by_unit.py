#!/usr/bin/env python3
"""Power of one level by unit, from sign-off's power report and the routed netlist.

Usage: power_by_unit.py [--rst] TOP POWER_DIR NETLIST REPORT [TOP POWER_DIR NETLIST REPORT]

POWER_DIR holds sign-off's instances.tsv, NETLIST is the level's final netlist and REPORT
sign-off's report.json of the same run. With a second set, the first is the baseline and each
row shows both. The classes add up to the report's figures, or the script fails. --rst prints
the table as a reStructuredText list table, without the rows that are zero in every column.
"""
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import BUFFERS, FLOPS, INVERTERS, flatten, parse  # noqa: E402

GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
CLOCK_MUXES = ("sg13g2_mux2_",)
LATCHES = ("sg13g2_dllrq_", "sg13g2_dlhq_", "sg13g2_dllr_")
CLASSES = ("sequential", "clock", "combinational", "macros")
TOLERANCE = 0.005


def load(top, power_dir, netlist, report):
    figures = json.load(open(report))["figures"]
    cells, _ = flatten(parse([netlist]), top)
    drivers = {}
    for master, path, pins in cells:
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (master, path, pins)

    # Clock cells: every cell met walking back from a register's clock pin through buffers,
    # inverters, clock muxes and clock gates. A register behind a gate is gated.
    clock_cells = set()
    gated = set()
    flops = set()
    gates = set()

    def walk(net):
        behind_gate = False
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in drivers:
                continue
            seen.add(current)
            master, path, pins = drivers[current]
            if master.startswith(GATES):
                clock_cells.add(path)
                behind_gate = True
                stack.append(pins["CLK"])
            elif master.startswith(BUFFERS + INVERTERS):
                clock_cells.add(path)
                stack.append(pins["A"])
            elif master.startswith(CLOCK_MUXES) and "clock_mux" in path:
                clock_cells.add(path)
                stack.extend(pins[pin] for pin in ("A0", "A1"))
        return behind_gate

    for master, path, pins in cells:
        if master.startswith(GATES):
            gates.add(path)
        if master.startswith(FLOPS + LATCHES) and "CLK" in pins:
            flops.add(path)
            if walk(pins["CLK"]):
                gated.add(path)
        elif master.startswith("RM_") or master == "asrc_port":
            for pin in ("A_CLK", "A_BIST_CLK", "core_clk"):
                if pin in pins:
                    walk(pins[pin])

    rows = defaultdict(lambda: defaultdict(float))
    totals = defaultdict(float)
    for row in csv.DictReader(open(Path(power_dir) / "instances.tsv"), delimiter="\t"):
        name, master = row["instance"], row["cell"]
        watts = float(row["total_w"]) * 1e3
        if master.startswith("RM_") or master == "asrc_port":
            kind = "macros"
        elif name in clock_cells:
            kind = "clock"
        elif name in flops:
            kind = "sequential"
        else:
            kind = "combinational"
        if master == "asrc_port":
            unit = "partitions"
        elif kind == "clock" and not master.startswith(GATES) and "." not in name:
            unit = "clock tree"
        elif "." in name and not re.match(r"g_|u_\w+_gate$", name.split(".")[0]):
            unit = re.sub(r"\[\d+\]", "", name.split(".")[0])
        elif name.startswith("spare_"):
            unit = "spare cells"
        elif name in flops or "." in name:
            unit = f"{top} registers"
        else:
            unit = f"{top} other"
        rows[unit][kind] += watts
        totals[kind] += watts
        rows[unit]["cells"] += 0 if master.startswith(("sg13g2_fill", "sg13g2_decap")) else 1
        rows[unit]["flops"] += name in flops
        rows[unit]["gated"] += name in gated
        rows[unit]["gates"] += name in gates

    # A hardened partition's power is its own run's, which sign-off adds to the report's figure
    # and leaves out of the table.
    if "partitions" in rows:
        missing = figures["macro_power_mw"] - totals["macros"]
        rows["partitions"]["macros"] += missing
        totals["macros"] += missing

    expected = {"sequential": "sequential_power_mw", "clock": "clock_power_mw",
                "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
    for kind, figure in expected.items():
        if abs(totals[kind] - figures[figure]) > TOLERANCE * max(figures["power_mw"], 1.0):
            sys.exit(f"FAIL: {kind} adds up to {totals[kind]:.3f} mW, the report says {figures[figure]:.3f}")
    return rows, figures


def main():
    arguments = sys.argv[1:]
    rst = arguments[:1] == ["--rst"]
    if rst:
        arguments = arguments[1:]
    if len(arguments) not in (4, 8):
        sys.exit(__doc__)
    sets = [load(*arguments[i:i + 4]) for i in range(0, len(arguments), 4)]
    units = sorted({unit for rows, _ in sets for unit in rows},
                   key=lambda unit: -sum(sets[-1][0][unit][kind] for kind in CLASSES))
    header = ["unit", "flip-flops", "gated", "gates", "cells"] + [f"{kind} mW" for kind in CLASSES] + ["total mW"]
    table = [header]
    for unit in units + ["all"]:
        cells = [unit]
        for column in ("flops", "gated", "gates", "cells") + CLASSES + ("total",):
            values = []
            for rows, _ in sets:
                if unit == "all":
                    value = sum(rows[name][column] for name in rows) if column != "total" else \
                        sum(rows[name][kind] for name in rows for kind in CLASSES)
                elif column == "total":
                    value = sum(rows[unit][kind] for kind in CLASSES)
                else:
                    value = rows[unit][column]
                values.append(f"{value:.2f}" if column in CLASSES + ("total",) else f"{int(value)}")
            cells.append(" / ".join(values))
        table.append(cells)
    if rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for index, cells in enumerate(table):
            if index and all(float(value) == 0 for cell in cells[1:] for value in cell.split(" / ")):
                continue
            print("   * - " + "\n     - ".join(cells))
        return
    for cells in table:
        print("\t".join(cells))
    print("power_mw\t" + " / ".join(f"{figures['power_mw']:.2f}" for _, figures in sets))


if __name__ == "__main__":
    main()
