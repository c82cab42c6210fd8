#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True, help="the partition's sign-off folder")
parser.add_argument("--top", required=True, help="the top's sign-off folder")
parser.add_argument("--supply", type=float, default=1.2, help="volts at which the grid is solved")
parser.add_argument("--level-limit", type=float, default=1.5, help="percent of the supply for each level")
parser.add_argument("--total-limit", type=float, default=3.0, help="percent of the supply for both levels together")
parser.add_argument("--macros", type=int, default=5, help="memories expected in the partition")
arguments = parser.parse_args()

rails = {"VDD": arguments.supply, "VSS": 0.0}
faults = []


# DROP AT EVERY NODE
# A supply rail drops below the supply and a ground rail rises above 0 V. The worst node of
# the rail gives the level's figure, and the worst pin of each memory gives its own.
def drops(folder, rail):
    path = Path(folder) / "ir" / f"{rail}.voltage.csv"
    if not path.exists():
        faults.append(f"no {path}")
        return None
    worst = 0.0
    pins = defaultdict(float)
    rows = 0
    with open(path) as file:
        for row in csv.DictReader(file):
            drop = abs(rails[rail] - float(row["Voltage"]))
            worst = max(worst, drop)
            if row["Instance"].endswith(".u_mem"):
                key = (row["Instance"], row["Terminal"])
                pins[key] = max(pins[key], drop)
            rows += 1
    if not rows:
        faults.append(f"{path} holds no node")
        return None
    return worst, pins


def percent(volts):
    return 100.0 * volts / arguments.supply


# Each level is named by its sign-off folder, such as asrc_top_2x2 for the derivative top.
port_name = Path(arguments.port).name
top_name = Path(arguments.top).name
levels = {}
macros = {}
for level, folder in ((port_name, arguments.port), (top_name, arguments.top)):
    for rail in rails:
        found = drops(folder, rail)
        if found is None:
            continue
        levels[level, rail] = found[0]
        if level == port_name:
            macros.update(found[1])

# MEMORIES (R6)
print(f"{'memory':<18} {'pin':<10} {'drop mV':>8} {'%':>7}")
for (instance, terminal), drop in sorted(macros.items()):
    print(f"{instance:<18} {terminal:<10} {1000 * drop:>8.3f} {percent(drop):>7.4f}")
memories = {instance for instance, _ in macros}
if len(memories) != arguments.macros:
    faults.append(f"{len(memories)} memories found in the partition's solution, wanted {arguments.macros}")
for (instance, terminal), drop in macros.items():
    if percent(drop) > arguments.level_limit:
        faults.append(f"{instance} {terminal} {percent(drop):.3f}% over {arguments.level_limit}%")

# LEVELS AND THEIR SUM
print(f"\n{'level':<12} {'rail':<5} {'drop mV':>8} {'%':>7} {'limit %':>8}")
for (level, rail), drop in sorted(levels.items()):
    print(f"{level:<12} {rail:<5} {1000 * drop:>8.3f} {percent(drop):>7.3f} {arguments.level_limit:>8.2f}")
    if percent(drop) > arguments.level_limit:
        faults.append(f"{level} {rail} {percent(drop):.3f}% over {arguments.level_limit}%")
sums = []
for rail in rails:
    if (port_name, rail) in levels and (top_name, rail) in levels:
        total = percent(levels[port_name, rail] + levels[top_name, rail])
        print(f"{'both':<12} {rail:<5} {'':>8} {total:>7.3f} {arguments.total_limit:>8.2f}")
        sums.append(f"{rail} {total:.3f}%")
        if total > arguments.total_limit:
            faults.append(f"{rail} {total:.3f}% over {arguments.total_limit}% for both levels")
    else:
        faults.append(f"{rail} of both levels not summed")

worst_macro = max(macros.values(), default=None)
figure = f"{port_name} in {top_name}, " + \
    (f"worst memory pin {percent(worst_macro):.3f}%, " if worst_macro is not None else "") + \
    f"both levels {', '.join(sums) or 'not summed'} (limits {arguments.level_limit}% a level, {arguments.total_limit}% in all)"
if faults:
    print(f"FAIL ir-per-macro: {figure}; {'; '.join(faults[:6])}")
    sys.exit(1)
print(f"PASS ir-per-macro: {figure}")
