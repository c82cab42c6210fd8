#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Functional models of the two kit cells that the RTL instantiates, taken from their Liberty
# functions. The kit's own Verilog models need timing checks to drive their delayed inputs.
CELL_MODELS = """\
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
"""


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_points(path):
    # Each line is C '<key><value>...' count, with keys and values separated by \x01 and \x02.
    points = []
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("C '"):
            continue
        text, count = line[3:].rsplit("' ", 1)
        fields = {}
        for item in text.split("\x01"):
            if "\x02" in item:
                key, value = item.split("\x02", 1)
                fields[key] = value
        points.append((fields, int(count)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Toggle coverage of every testbench run, by level.")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--partition", default="u_port0", help="instance of the partition under dut")
    args = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    out_dir = args.out_dir.resolve()
    (out_dir / "runs").mkdir(parents=True, exist_ok=True)

    # SOURCES
    # The memories take the models that the top's sign-off configuration names for them.
    config = tomllib.loads(Path("signoff/asrc_top.toml").read_text())
    memories = []
    for macro in config.get("macro", []):
        for name in macro.get("model", []):
            path = Path(os.path.expandvars(name))
            if path not in memories:
                memories.append(path)
    cells = out_dir / "cells.sv"
    cells.write_text(CELL_MODELS)
    rtl_files = {str(Path(name)) for name in design["files"]}

    # Coverage is left off in the bench and the models to keep the runs short. Only points in
    # the RTL files are counted below.
    settings = out_dir / "coverage.vlt"
    settings.write_text("`verilator_config\n" + "".join(
        f'coverage_off -file "{name}"\n' for name in [*bench["files"], *map(str, memories), str(cells)]))

    # BUILD
    # Every module is inlined, because the instances of a module that stays whole share one set
    # of counters. Signals wider than 256 bits would be left out without the width option.
    harness = Path(__file__).resolve().with_suffix(".cpp")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--prefix", "Vbench",
               "--coverage-toggle", "--coverage-max-width", "100000", "--flatten",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(out_dir / "obj"), "-o", "bench",
               "-j", str(args.jobs), "--build-jobs", str(args.jobs)]
    command += [f"-D{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    command += [f"-I{folder}" for folder in design["inc"] + bench["inc"]]
    command += [str(settings), str(harness), str(cells), *map(str, memories), *design["files"], *bench["files"]]
    (out_dir / "build.cmd").write_text(shlex.join(command) + "\n")
    with open(out_dir / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"build failed, see {out_dir / 'build.log'}")

    # RUNS
    # Runs start from the project's root, with the first clock's period added last.
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    def simulate(plusargs):
        name = run_name(plusargs)
        data = out_dir / "runs" / f"{name}.dat"
        data.unlink(missing_ok=True)
        run = [str(out_dir / "obj" / "bench"), *plusargs.split(), period, f"+verilator+coverage+file+{data}"]
        with open(out_dir / "runs" / f"{name}.log", "w") as log:
            subprocess.run(run, stdout=log, stderr=subprocess.STDOUT)
        lines = (out_dir / "runs" / f"{name}.log").read_text(errors="replace").splitlines()
        passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        return name, passed, data

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(simulate, bench["plusargs"]))

    # MERGE
    # A bit is toggled once it has risen and fallen, in one run or over several.
    directions = {}
    for _, _, data in results:
        if not data.exists():
            continue
        for fields, count in read_points(data):
            if not fields.get("page", "").startswith("v_toggle") or fields.get("f") not in rtl_files:
                continue
            signal, _, direction = fields["o"].rpartition(":")
            if direction not in ("0->1", "1->0"):
                continue
            seen = directions.setdefault((fields["h"], signal), {})
            seen[direction] = seen.get(direction, 0) + count

    def toggled(seen):
        return seen.get("0->1", 0) > 0 and seen.get("1->0", 0) > 0

    # REPORT
    dut = f"{bench['top']}.dut"
    levels = [("top", dut), ("partition", f"{dut}.{args.partition}")]
    print(f"{'run':<28} result")
    for name, passed, data in results:
        result = "BENCH PASS" if passed else "FAIL" if data.exists() else "FAIL, no coverage file"
        print(f"{name:<28} {result}")
    print()
    print(f"{'level':<10} {'scope':<28} {'bits':>8} {'toggled':>8} {'share':>7}")
    with open(out_dir / "untoggled.txt", "w") as missed:
        for level, scope in levels:
            keys = [key for key in directions if key[0] == scope or key[0].startswith(scope + ".")]
            covered = sum(toggled(directions[key]) for key in keys)
            share = 100.0 * covered / len(keys) if keys else 0.0
            print(f"{level:<10} {scope:<28} {len(keys):>8} {covered:>8} {share:>6.1f}%")
            if level == "top":
                for hierarchy, signal in sorted(keys):
                    if not toggled(directions[(hierarchy, signal)]):
                        missed.write(f"{hierarchy}.{signal}\n")

    if not all(passed for _, passed, _ in results):
        sys.exit("a testbench run failed")
    if not directions:
        sys.exit("no toggle points of the RTL were recorded")


if __name__ == "__main__":
    main()
