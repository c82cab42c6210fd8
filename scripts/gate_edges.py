#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["module", "gate", "reset", "delay", "condition", "registers"]
MAX_DELAY = 15


def read_table(table):
    with open(table, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.reader(lines, delimiter="\t", quoting=csv.QUOTE_NONE)
    header = next(reader, None)
    if header != COLUMNS:
        sys.exit(f"{table}: the first line must name the columns {' '.join(COLUMNS)}")
    rows = []
    for number, fields in enumerate(reader, start=1):
        if len(fields) != len(COLUMNS):
            sys.exit(f"{table}: row {number} has {len(fields)} columns, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, (field.strip() for field in fields)))
        if not row["delay"].isdigit() or int(row["delay"]) > MAX_DELAY:
            sys.exit(f"{table}: row {number} has delay {row['delay']}, not 0 to {MAX_DELAY}")
        for column in COLUMNS:
            if not row[column]:
                sys.exit(f"{table}: row {number} has no {column}")
        row["number"] = number
        rows.append(row)
    return rows


def design_modules(source_list):
    modules = set()
    for source in Path(source_list).read_text().split():
        text = Path(source).read_text(errors="replace")
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE))
    return modules


def write_rows(args):
    rows = read_table(args.table)
    modules = design_modules(args.sources)
    lines = []
    for row in rows:
        if row["module"] not in modules:
            sys.exit(f"{args.table}: row {row['number']} names module {row['module']}, which the design does not have")
        registers = "{>>{" + ", ".join(row["registers"].split()) + "}}"
        lines += [
            f"bind {row['module']} asrc_gate_row #(",
            f"  .GATE  (\"{row['gate']}\"),",
            f"  .ROW   (\"row {row['number']}, {row['module']} {row['gate']}\"),",
            f"  .DELAY ({row['delay']}),",
            f"  .WIDTH ($bits({registers}))",
            f") u_gate_row_{row['number']} (",
            f"  .active    ({row['reset']}),",
            f"  .condition ({row['condition']}),",
            f"  .registers ({registers})",
            ");",
            "",
        ]
    Path(args.out).write_text("\n".join(lines))
    print(f"{len(rows)} rows of {args.table} bound into {len(set(row['module'] for row in rows))} modules")


GATE_LINE = re.compile(r"^GATE (\S+) E (\d+) R (\d+) C (\d+) open (\d+) missed (\d+) reset (\d+) (.*)$")
ROW_LINE = re.compile(r"^GATE ROW FAIL (.*)$")
TOTAL_LINE = re.compile(r"^GATES (\d+) gates, (\d+) failures$")


def summarize(args):
    failures = []
    counts = {}
    runs = []
    for log in args.logs:
        run = Path(log).stem
        runs.append(run)
        text = Path(log).read_text(errors="replace").splitlines()
        totals = [line for line in text if TOTAL_LINE.match(line)]
        if len(totals) != 1:
            failures.append(f"{run}: the run printed no gate report")
            continue
        if args.bench and ("BENCH PASS" not in text or any(line.startswith("BENCH FAIL") for line in text)):
            failures.append(f"{run}: the testbench did not pass")
        for line in text:
            gate = GATE_LINE.match(line)
            if gate:
                path = gate.group(1)
                edges, loads, changes, open_edges, missed = (int(gate.group(k)) for k in range(2, 7))
                counts.setdefault(path, {})[run] = (edges, loads, changes)
                verdict = gate.group(8)
                if verdict != "PASS":
                    reason = verdict.removeprefix("FAIL ")
                    if "held open" in reason:
                        reason = f"enable held open, E {edges} > R {loads}"
                    elif "cut short" in reason:
                        reason = f"enable cut short, E {edges} < R {loads}"
                    elif "out of step" in reason:
                        reason = f"edges out of step with the load condition, {open_edges} open and {missed} missed"
                    failures.append(f"{run}: {path} {reason}")
            row = ROW_LINE.match(line)
            if row:
                failures.append(f"{run}: {row.group(1)}")
    if not counts:
        failures.append("no gate was counted")

    width = max([len(path) for path in counts] + [4])
    print(f"{'gate':<{width}}  " + "  ".join(f"{run + ' E/R/C':>24}" for run in runs))
    for path in sorted(counts):
        cells = []
        for run in runs:
            edges, loads, changes = counts[path].get(run, ("-", "-", "-"))
            cells.append(f"{edges}/{loads}/{changes}".rjust(24))
        print(f"{path:<{width}}  " + "  ".join(cells))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL gate edges: {len(failures)} failures in {len(runs)} runs")
        return 1
    print(f"PASS gate edges: {len(counts)} gates, E equal to R in {len(runs)} runs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rows = commands.add_parser("rows")
    rows.add_argument("table")
    rows.add_argument("sources", help="the design's source list")
    rows.add_argument("out")
    summary = commands.add_parser("summary")
    summary.add_argument("--bench", action="store_true", help="every run must also pass the testbench")
    summary.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.command == "rows":
        write_rows(args)
        return 0
    return summarize(args)


if __name__ == "__main__":
    sys.exit(main())
