#!/usr/bin/env python3
import sys
from pathlib import Path

results = Path(sys.argv[1])
runs = [run.split(":") for run in sys.argv[2:]]
partitions = ["u_port0", "u_port1", "u_port2", "u_port3"]
classes = ["reg2reg", "memory", "in2reg", "reg2out", "in2out"]
optional = ["in2out"]

# FIGURES AND WORST PATHS OF EACH RUN
figures = {}
paths = {}
faults = []
for mode, corner in runs:
    folder = results / f"{mode}_{corner}"
    if not (folder / "figures.txt").exists() or not (folder / "worst_paths.txt").exists():
        faults.append(f"{mode} {corner} did not finish")
        continue
    values = {}
    for line in (folder / "figures.txt").read_text().splitlines():
        name, value = line.split()
        values[name] = float(value)
    figures[mode, corner] = values
    paths[mode, corner] = [line.split() for line in (folder / "worst_paths.txt").read_text().splitlines()]

# CHECKS BY CORNER
# Setup at the slow corner, hold at both. Hold into the partitions (R8) at the fast corner,
# the BIST read and compare (R9) in func and bist at the slow corner, and the release by the
# second test-mode exit flip-flops (E5) in func and bist, setup at slow and hold at both.
checks = {"slow": ["setup", "hold"], "fast": ["hold"]}
worst = {}
for (mode, corner), values in figures.items():
    where = f"{mode} {corner}"
    if "unannotated" not in values:
        faults.append(f"{where} gave no count of nets without parasitics")
    elif values["unannotated"] > 0:
        faults.append(f"{where} has {int(values['unannotated'])} loaded nets without parasitics")

    for check in checks[corner]:
        for path_class in classes:
            count = values.get(f"{check}_{path_class}_paths")
            slack = values.get(f"{check}_{path_class}")
            if count is None:
                faults.append(f"{where} gave no {check} {path_class} count")
            elif count == 0:
                if path_class not in optional:
                    faults.append(f"{where} has no timed {check} path {path_class}")
            elif slack is None:
                faults.append(f"{where} gave no {check} {path_class} slack")
            else:
                if slack < 0:
                    endpoint = next((path[4] for path in paths[mode, corner] if path[:2] == [check, path_class]), "?")
                    faults.append(f"{where} {check} {path_class} {slack:.3f} ns at {endpoint}")
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, f"{path_class}, {where}")

    review = []
    if corner == "fast":
        review += [("R8 hold", f"inward_hold_{partition}") for partition in partitions]
    if corner == "slow" and mode in ("func", "bist"):
        review += [("R9 setup", "bist_read_setup"), ("R9 setup", "bist_compare_setup")]
        review += [("E5 setup", "exit_release_setup")]
    if mode in ("func", "bist"):
        review += [("E5 hold", "exit_release_hold")]
    for kind, name in review:
        if name not in values:
            faults.append(f"{where} gave no {name}")
            continue
        if values[name] < 0:
            faults.append(f"{where} {name} {values[name]:.3f} ns")
        if kind not in worst or values[name] < worst[kind][0]:
            worst[kind] = (values[name], where)

# CLASS TABLE
print(f"{'mode':<6} {'corner':<6} {'check':<6} " + " ".join(f"{name:>8}" for name in classes))
for (mode, corner), values in figures.items():
    for check in checks[corner]:
        cells = [f"{values[f'{check}_{name}']:>8.3f}" if f"{check}_{name}" in values else f"{'-':>8}"
                 for name in classes]
        print(f"{mode:<6} {corner:<6} {check:<6} " + " ".join(cells))

# REVIEW CASES
columns = {f"inward_hold_{partition}": f"R8 {partition[-5:]}" for partition in partitions}
columns.update({"bist_read_setup": "R9 read", "bist_compare_setup": "R9 compare",
                "exit_release_setup": "E5 setup", "exit_release_hold": "E5 hold"})
print(f"\n{'mode':<6} {'corner':<6} " + " ".join(f"{title:>10}" for title in columns.values()))
for (mode, corner), values in figures.items():
    cells = [f"{values[name]:>10.3f}" if name in values else f"{'-':>10}" for name in columns]
    print(f"{mode:<6} {corner:<6} " + " ".join(cells))

# WORST FIVE PATHS
rows = [["mode", "corner", "check", "class", "slack", "startpoint", "endpoint"]]
for (mode, corner), lines in paths.items():
    for check in checks[corner]:
        chosen = sorted((path for path in lines if path[0] == check), key=lambda path: float(path[2]))[:5]
        rows += [[mode, corner, check, path[1], path[2], path[3], path[4]] for path in chosen]
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
table = results / "worst_paths.txt"
table.write_text("".join(" ".join(cell.rjust(width) if column == 4 else cell.ljust(width)
                                  for column, (cell, width) in enumerate(zip(row, widths))).rstrip() + "\n"
                         for row in rows))
print(f"\nworst five paths of each mode, corner and check in {table}")

# VERDICT
summary = ", ".join(f"{kind} {value:.3f} ns ({where})" for kind, (value, where) in worst.items()) or "no figures"
if faults or not figures:
    print(f"FAIL flat-timing: {summary}; failing: {'; '.join(faults[:12])}")
    sys.exit(1)
print(f"PASS flat-timing: {summary}")
