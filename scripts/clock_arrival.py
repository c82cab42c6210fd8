#!/usr/bin/env python3
import sys
from pathlib import Path

results = Path(sys.argv[1])
partitions = ["u_port0", "u_port1", "u_port2", "u_port3"]
limit = 0.050

faults = []
largest = None
axi_roots = {}
print(f"{'partition':<9} {'corner':<6} {'facing':>8} {'port':>8} {'offset':>8} {'registers':>10}")
for corner in ("slow", "fast"):
    path = results / f"func_{corner}" / "figures.txt"
    if not path.exists():
        faults.append(f"func {corner} did not finish")
        continue
    values = dict(line.split() for line in path.read_text().splitlines())

    for partition in partitions:
        names = [f"{kind}_{partition}" for kind in ("facing_mean", "port_mean", "facing_registers", "port_registers")]
        if not all(name in values for name in names):
            faults.append(f"{partition} {corner} has no clock arrivals")
            continue
        facing, port, facing_count, port_count = (float(values[name]) for name in names)
        offset = port - facing
        print(f"{partition:<9} {corner:<6} {facing:>8.3f} {port:>8.3f} {offset:>+8.3f} {int(facing_count + port_count):>10}")
        if abs(offset) > limit:
            faults.append(f"{partition} {corner} {offset:+.3f} ns")
        if largest is None or abs(offset) > abs(largest[0]):
            largest = (offset, f"{partition} {corner}")

    # AXI CLOCK ROOT
    # The AXI registers take axi_clk through the clock mux's functional input, and the tree
    # balanced them from its test input, which carries core_clk.
    names = ["axi_functional_input", "axi_test_input"]
    if not all(name in values for name in names):
        faults.append(f"AXI root {corner} has no clock arrivals")
        continue
    functional, test = (float(values[name]) for name in names)
    axi_roots[corner] = functional - test
    if abs(functional - test) > limit:
        faults.append(f"AXI root {corner} {functional - test:+.3f} ns")

for corner, offset in axi_roots.items():
    print(f"AXI root {corner}: functional input less test input {offset:+.3f} ns")

# VERDICT
if faults or largest is None:
    print(f"FAIL clock-arrival: {', '.join(faults) or 'no arrivals'} (port registers against facing registers, "
          f"AXI clock mux inputs against each other, limit {limit:.3f} ns)")
    sys.exit(1)
axi_worst = max(axi_roots, key=lambda corner: abs(axi_roots[corner]))
print(f"PASS clock-arrival: largest offset {largest[0]:+.3f} ns ({largest[1]}), AXI root "
      f"{axi_roots[axi_worst]:+.3f} ns ({axi_worst}), within {limit:.3f} ns")
