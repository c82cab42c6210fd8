#!/usr/bin/env python3
import sys
from pathlib import Path

results = Path(sys.argv[1])
runs = [run.split(":") for run in sys.argv[2:]]
partitions = ["u_port0", "u_port1", "u_port2", "u_port3"]

# FIGURES OF EACH RUN
figures = {}
faults = []
for mode, corner in runs:
    path = results / f"{mode}_{corner}" / "figures.txt"
    if not path.exists():
        faults.append(f"{mode} {corner} did not finish")
        continue
    values = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        values[name] = float(value)
    figures[mode, corner] = values

# SLACKS THAT MUST NOT BE NEGATIVE
# Setup and hold everywhere. Hold into the partitions (R8) at the fast corner, and the BIST
# read and compare (R9) in func and bist at the slow corner.
wanted = []
for (mode, corner), values in figures.items():
    wanted += [(mode, corner, "setup"), (mode, corner, "hold")]
    if corner == "fast":
        wanted += [(mode, corner, f"inward_hold_{partition}") for partition in partitions]
    if corner == "slow" and mode in ("func", "bist"):
        wanted += [(mode, corner, "bist_read_setup"), (mode, corner, "bist_compare_setup")]

for (mode, corner), values in figures.items():
    if "unannotated" not in values:
        faults.append(f"{mode} {corner} gave no count of nets without parasitics")
    elif values["unannotated"] > 0:
        faults.append(f"{mode} {corner} has {int(values['unannotated'])} loaded nets without parasitics")

worst = {}
for mode, corner, name in wanted:
    values = figures[mode, corner]
    if name not in values:
        faults.append(f"{mode} {corner} gave no {name}")
        continue
    if values[name] < 0:
        faults.append(f"{mode} {corner} {name} {values[name]:.3f} ns")
    kind = "R8 hold" if name.startswith("inward") else "R9 setup" if name.startswith("bist") else name
    if kind not in worst or values[name] < worst[kind][0]:
        worst[kind] = (values[name], f"{mode} {corner}")

# TABLE
# Port paths count from another mean clock arrival than at the top's sign-off, so they are
# shown and not judged.
columns = {"setup": "setup", "hold": "hold", "setup_all": "setup all", "hold_all": "hold all"}
columns.update({f"inward_hold_{partition}": f"R8 {partition[-5:]}" for partition in partitions})
columns.update({"bist_read_setup": "R9 read", "bist_compare_setup": "R9 compare", "skew": "skew"})
print(f"{'mode':<6} {'corner':<6} " + " ".join(f"{title:>11}" for title in columns.values()))
for (mode, corner), values in figures.items():
    cells = [f"{values[column]:>11.3f}" if column in values else f"{'-':>11}" for column in columns]
    print(f"{mode:<6} {corner:<6} " + " ".join(cells))

print("\nclock arrival at the port registers (mean of early and late, ns)")
print(f"{'mode':<6} {'corner':<6} {'partition':<9} {'facing':>8} {'port':>8} {'offset':>8} {'skew':>8} {'registers':>10}")
for (mode, corner), values in figures.items():
    for partition in partitions:
        if f"facing_mean_{partition}" not in values:
            continue
        facing = values[f"facing_mean_{partition}"]
        port = values[f"port_mean_{partition}"]
        count = int(values[f"facing_registers_{partition}"] + values[f"port_registers_{partition}"])
        print(f"{mode:<6} {corner:<6} {partition:<9} {facing:>8.3f} {port:>8.3f} {port - facing:>8.3f} "
              f"{values[f'skew_{partition}']:>8.3f} {count:>10}")

# VERDICT
summary = ", ".join(f"{kind} {value:.3f} ns ({where})" for kind, (value, where) in worst.items()) or "no figures"
if faults or not figures:
    print(f"FAIL flat-timing: {summary}; failing: {'; '.join(faults[:12])}")
    sys.exit(1)
print(f"PASS flat-timing: {summary}")
