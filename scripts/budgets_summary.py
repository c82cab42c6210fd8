#!/usr/bin/env python3
import sys
import textwrap
from pathlib import Path

arguments = sys.argv[1:]
# A top layout other than the row's, named in the page's title
level = None
if "--level" in arguments:
    index = arguments.index("--level")
    level = arguments[index + 1]
    del arguments[index:index + 2]
results = Path(arguments[0])
page = Path(arguments[1])
runs = [tuple(run.split(":")) for run in arguments[2:]]
partitions = ["u_port0", "u_port1", "u_port2", "u_port3"]
modes = ["func", "bist", "shift"]
checks = {"slow": ["setup", "hold"], "fast": ["hold"]}
columns = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]
interfaces = {
    "north_inputs": ("North inputs", "``bc_*`` but ``bc_done``, ``tb_count``, ``cfg_*``, ``coef_write``, "
                     "``coef_read``, ``coef_addr``, ``coef_wdata`` and the ``mbist_*`` inputs"),
    "north_outputs": ("North outputs", "``bc_done``, ``sts_*``, ``coef_rvalid``, ``coef_rdata`` and ``mbist_fail``"),
    "south_outputs": ("South outputs", "``out_*`` but ``out_ready``"),
    "out_ready": ("Output ready", "``out_ready``"),
    "clocks_resets": ("Clocks and resets", "``core_clk``, ``stream_clk``, ``core_rst_n`` and ``stream_rst_n``"),
    "test": ("Test pins", "``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``"),
}
# Both reset pins carry a false hold path, and the clock pins carry no data.
untimed = {("clocks_resets", "hold")}

# SESSIONS
faults = []
figures = {}
budgets = {}
pins = {}
slacks = {}
arrivals = {}
for mode, corner in runs:
    folder = results / f"{mode}_{corner}"
    if not (folder / "figures.txt").exists() or not (folder / "budgets.txt").exists():
        faults.append(f"{mode} {corner} did not finish")
        continue
    figures[mode, corner] = dict(line.split() for line in (folder / "figures.txt").read_text().splitlines())
    for line in (folder / "budgets.txt").read_text().splitlines():
        kind, *fields = line.split()
        if kind == "budget":
            interface, name, value = fields
            budgets.setdefault(interface, {}).setdefault(name, {})[mode] = value
        elif kind == "pins":
            pins[fields[0]] = int(fields[1])
        elif kind == "slack":
            interface, partition, check, count = fields[:4]
            slack = float(fields[4]) if len(fields) > 4 else None
            slacks[mode, corner, interface, partition, check] = (int(count), slack)
        elif kind == "pin_arrival":
            partition, clock, value = fields
            arrivals[mode, corner, partition, clock] = float(value)

# JUDGEMENT
# Every position of every interface must carry a timed path for each check in some mode,
# and no slack may be negative.
worst = {}
table = {}
for interface in interfaces:
    for partition in partitions:
        for corner, check in columns:
            timed = [(mode, slacks.get((mode, corner, interface, partition, check)))
                     for mode, run_corner in runs if run_corner == corner and (mode, corner) in figures]
            if not timed:
                continue
            for mode, figure in timed:
                if figure is None:
                    faults.append(f"{mode} {corner} gave no {check} figure for {interface} at {partition}")
            found = [(figure[1], mode) for mode, figure in timed if figure and figure[0] > 0]
            if not found:
                if (interface, check) not in untimed:
                    faults.append(f"no timed {check} path through {interface} at {partition} ({corner})")
                continue
            slack, mode = min(found, key=lambda item: (item[0], modes.index(item[1])))
            table[interface, partition, corner, check] = (slack, mode)
            if slack < 0:
                faults.append(f"{check} {slack:.3f} ns through {interface} at {partition} ({mode} {corner})")
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, f"{interface}, {partition}, {mode} {corner}")

for (mode, corner), values in figures.items():
    for partition in partitions:
        for name in (f"facing_mean_{partition}", f"port_mean_{partition}"):
            if name not in values:
                faults.append(f"{mode} {corner} gave no {name}")
    if mode == "func":
        for partition in partitions:
            for clock in ("core_clk", "stream_clk"):
                if (mode, corner, partition, clock) not in arrivals:
                    faults.append(f"{mode} {corner} gave no {clock} arrival at {partition}")
for interface in interfaces:
    if interface not in pins:
        faults.append(f"no pins counted in {interface}")

# PAGE
def listed(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def budget_text(interface):
    phrases = {
        "input_max": ("input delay", " ns"),
        "input_min": ("earliest input change", " ns"),
        "output_max": ("output delay", " ns"),
        "output_min": ("earliest output requirement", " ns"),
        "max_delay": ("bound from the reset pins without clock latency", " ns"),
    }
    for name in sorted(budgets.get(interface, {})):
        if name.startswith("case:"):
            phrases[name] = (f"``{name[5:].rstrip('*')}`` held by case analysis at", "")
    lines = []
    for name, (phrase, unit) in phrases.items():
        values = budgets.get(interface, {}).get(name)
        if not values:
            continue
        by_value = {}
        for mode, value in values.items():
            by_value.setdefault(value, []).append(mode)
        parts = [f"{value}{unit} in {listed(used)}" for value, used in by_value.items()]
        lines.append(f"* {phrase} {', '.join(parts)}")
    return lines or ["* none"]


def func_mean(corner, partition):
    values = figures.get(("func", corner))
    if not values:
        return "?"
    return f"{float(values[f'facing_mean_{partition}']):.3f} / {float(values[f'port_mean_{partition}']):.3f}"


def slack_cell(interface, partition, corner, check):
    figure = table.get((interface, partition, corner, check))
    if figure is None:
        return "not timed" if (interface, check) in untimed else "no figure"
    slack, mode = figure
    text = f"{slack:+.3f} {mode}"
    lowest = min(table.get((interface, other, corner, check), (float("inf"), ""))[0] for other in partitions)
    return f"**{text}**" if slack == lowest else text


sources = (results / "inputs" / "sources.txt")
title = "Partition budgets in four positions" + (f" of ``{level}``" if level else "")
lines = [
    ".. generated by make partition-budgets (scripts/partition_budgets.tcl and",
    ".. scripts/budgets_summary.py); edit those, not this page",
    "",
    title,
    "=" * len(title),
    "",
]
if level:
    lines += textwrap.wrap(f"The derivative top layout ``{level}`` places the partition in two rows of two, the north "
                           "row (``u_port2`` and ``u_port3``) mirrored about the x axis. The groups of pins below "
                           "keep the names of the partition's own edges, so the north pins of a mirrored "
                           "partition face south.", 92) + [""]
lines += [
    "The partition ``asrc_port`` signs off against port budgets that count from the mean clock",
    "arrival at its own registers, and the top places it four times. Each table below gives the",
    "worst slack of the paths through one group of partition pins at each of ``u_port0`` to",
    "``u_port3``, timed flat in the top's final layout with both levels' netlists and sign-off",
    "parasitics and the top's constraints. Every mode (func, bist, shift) is timed, setup at the",
    "slow corner and hold at the slow and fast corners, and each slack names its mode. The",
    "worst position of each column is in bold.",
    "",
    "The mean clock arrival is given in ns for the top's facing registers and for the",
    "partition's port registers, from the func sessions. The partition's budgets count from",
    "the second of these.",
    "",
    "The page is generated by ``make partition-budgets``, which fails on a negative slack, on a",
    "position without a timed path and on a session that stops. It read:",
    "",
]
if sources.exists():
    for line in sources.read_text().splitlines():
        _, level, path, *state = line.split()
        lines.append(f"* {level}: ``{path}`` {' '.join(state)}".rstrip())
else:
    faults.append("no sources.txt beside the inputs")
lines.append("")

for interface, (title, members) in interfaces.items():
    count = pins.get(interface, 0)
    lines += [title, "-" * len(title), ""]
    lines += textwrap.wrap(f"{count} {'pin' if count == 1 else 'pins'}: {members}. "
                           "Budgets in the partition's constraints:", 92)
    lines.append("")
    lines += budget_text(interface)
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Position", "     - Facing / port mean, slow", "     - Setup, slow", "     - Hold, slow",
              "     - Facing / port mean, fast", "     - Hold, fast"]
    for partition in partitions:
        lines += [f"   * - ``{partition}``",
                  f"     - {func_mean('slow', partition)}",
                  f"     - {slack_cell(interface, partition, 'slow', 'setup')}",
                  f"     - {slack_cell(interface, partition, 'slow', 'hold')}",
                  f"     - {func_mean('fast', partition)}",
                  f"     - {slack_cell(interface, partition, 'fast', 'hold')}"]
    lines.append("")
    if interface == "clocks_resets":
        lines += ["The clock pins carry no data path and the reset pins have no hold check. The top's",
                  "clock arrives at the partition's pins (at the first loads inside it) at these times,",
                  "in ns, in func mode:", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Position", "     - ``core_clk``, slow", "     - ``core_clk``, fast",
                  "     - ``stream_clk``, slow", "     - ``stream_clk``, fast"]
        for partition in partitions:
            lines.append(f"   * - ``{partition}``")
            for clock in ("core_clk", "stream_clk"):
                for corner in ("slow", "fast"):
                    value = arrivals.get(("func", corner, partition, clock))
                    lines.append(f"     - {value:.3f}" if value is not None else "     - ?")
        lines.append("")

# VERDICT
summary = ", ".join(f"{check} {value:+.3f} ns ({where})" for check, (value, where) in worst.items()) or "no figures"
page.write_text("\n".join(lines).rstrip() + "\n")
if faults or not figures:
    print(f"FAIL partition-budgets: {summary}; failing: {'; '.join(faults[:12])}")
    sys.exit(1)
print(f"PASS partition-budgets: {summary}, page in {page}")
