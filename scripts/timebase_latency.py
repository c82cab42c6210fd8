#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from netlist import BUFFERS, FLOPS, INVERTERS, flatten, parse

OUTPUTS = {"Q", "Q_N", "X", "Y"}

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="asrc_top")
parser.add_argument("--partitions", default="u_port0,u_port1,u_port2,u_port3")
parser.add_argument("--counter", default=r"u_timebase\.count\[\d+\]", help="names of the counter's registers")
parser.add_argument("--limit", type=int, default=4, help="most register stages allowed")
parser.add_argument("netlists", nargs="+")
arguments = parser.parse_args()

cells, boundaries = flatten(parse(arguments.netlists), arguments.top)
drivers = {}
loads = defaultdict(list)
for master, name, pins in cells:
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = (master, name, pins)
        else:
            loads[net].append((master, name, pin, pins))
counter = re.compile(arguments.counter)


# INPUT REGISTER
# The register whose D pin the partition's tb_count bit reaches through buffers.
def input_registers(net):
    found = []
    waiting = [net]
    while waiting:
        for master, name, pin, pins in loads[waiting.pop()]:
            if master.startswith(FLOPS) and pin == "D":
                found.append(name)
            elif master.startswith(BUFFERS + INVERTERS) and pin == "A":
                waiting.append(pins.get("X", pins.get("Y")))
    return found


# STAGES BACK TO THE COUNTER
# Register stages are counted from the partition pin back through the top, each register
# entered by its D pin, until a register of the counter. Any other logic on the way fails.
def stages_to_counter(net):
    stages = 0
    while stages <= 16:
        if net not in drivers:
            return f"undriven net {net}"
        master, name, pins = drivers[net]
        if master.startswith(BUFFERS + INVERTERS):
            net = pins["A"]
        elif master.startswith(FLOPS):
            if counter.search(name):
                return stages
            stages += 1
            net = pins["D"]
        else:
            return f"logic in the path at {name} ({master})"
    return "more than 16 stages"


latencies = {}
faults = []
for partition in arguments.partitions.split(","):
    found = set()
    for bit in range(32):
        pin = f"{partition}/tb_count[{bit}]"
        if pin not in boundaries:
            faults.append(f"{pin} not found")
            continue
        registers = input_registers(boundaries[pin])
        stages = stages_to_counter(boundaries[pin])
        if len(registers) != 1:
            faults.append(f"{pin} reaches {len(registers)} input registers")
        elif not isinstance(stages, int):
            faults.append(f"{pin}: {stages}")
        else:
            found.add(stages + 1)
    latencies[partition] = sorted(found)
    if len(found) > 1:
        faults.append(f"{partition} bits differ: {sorted(found)} stages")

print(f"{'partition':<10} {'stages':>6}")
for partition, found in latencies.items():
    print(f"{partition:<10} {'/'.join(map(str, found)) or '-':>6}")

every = sorted({stages for found in latencies.values() for stages in found})
figure = f"time base to the tb_count input registers in {'/'.join(map(str, every)) or 'no'} stages, at most {arguments.limit}"
if len(every) != 1:
    faults.append("partitions differ" if every else "no path traced")
elif every[0] > arguments.limit:
    faults.append(f"{every[0]} stages exceed {arguments.limit}")
if faults:
    print(f"FAIL timebase-latency: {figure}; {'; '.join(faults[:6])}")
    sys.exit(1)
print(f"PASS timebase-latency: {figure}")
