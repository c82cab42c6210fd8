#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from netlist import BUFFERS, INVERTERS, parse

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK"}
RESET_PINS = {"RESET_B"}
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
STAGES = ("stage1", "stage2", "exit_stage1", "exit_stage2")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")

parser = argparse.ArgumentParser()
parser.add_argument("--port-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--port", default="asrc_port")
parser.add_argument("--top", default="asrc_top")
parser.add_argument("--scope", default="dut", help="the top's instance in the harness")
parser.add_argument("--partitions", default="u_port0,u_port1,u_port2,u_port3")
parser.add_argument("output")
arguments = parser.parse_args()

modules = parse([arguments.port_netlist, arguments.top_netlist])
for name in (arguments.port, arguments.top):
    if name not in modules:
        sys.exit(f"FAIL exit probe paths: no module {name} in the netlists")


# NAMES IN THE HARNESS
# A name that is no plain identifier is written escaped, with the space that ends it. A bit
# of a declared vector keeps its index outside the escape.
def reference(module, net):
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and module.widths.get(match.group(1), (None, None))[0] is not None:
        return f"{reference(module, match.group(1))}[{match.group(2)}]"
    return net if IDENTIFIER.fullmatch(net) else f"\\{net} "


class Level:
    def __init__(self, module):
        self.module = module
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for master, name, pins in module.instances:
            if master in modules:
                continue
            nets = {pin: bits[0] for pin, bits in pins.items() if bits}
            self.cells[name] = (master, nets)
            for pin, net in nets.items():
                if pin in OUTPUTS:
                    self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))

    # The synthesized register takes the name of its RTL signal with a suffix for its type
    def flop(self, sync, stage):
        found = [name for name in self.cells if name == f"{sync}.{stage}" or name.startswith(f"{sync}.{stage}$")]
        if len(found) != 1:
            return None, f"{len(found)} flip-flops named {sync}.{stage}"
        master, nets = self.cells[found[0]]
        if not {"CLK", "Q"} <= nets.keys():
            return None, f"{found[0]} ({master}) has no CLK and Q"
        return found[0], None

    # CLOCK ROOT
    # The clock is followed back through buffers, inverters and clock gates to the first
    # other driver or to a port. Registers with the same root are in one domain.
    def clock_root(self, net):
        for _ in range(64):
            name = self.drivers.get(net)
            if name is None:
                return net
            master, nets = self.cells[name]
            if master.startswith(BUFFERS + INVERTERS):
                net = nets.get("A")
            elif master.startswith(CLOCK_GATES):
                net = nets.get("CLK")
            else:
                return net
        return net

    # RESET TREE
    # The domain's registers whose reset pin the net reaches through buffers and inverter
    # pairs alone.
    def reset_pins(self, net, root):
        found = 0
        waiting = [(net, False)]
        seen = set()
        while waiting:
            net, inverted = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                master, nets = self.cells[name]
                if pin in RESET_PINS and not inverted and self.clock_root(nets.get("CLK")) == root:
                    found += 1
                elif master.startswith(BUFFERS) and pin == "A":
                    waiting.append((nets.get("X"), inverted))
                elif master.startswith(INVERTERS) and pin == "A":
                    waiting.append((nets.get("Y"), not inverted))
        return found

    # Nets forward from a register output through logic, nearest first. A buffer adds no
    # distance, because the layout adds as many as a wire's length needs: the derivative top
    # puts 15 between the AXI synchronizer's second stage and its reset logic.
    def fan_out(self, start):
        order = {}
        distance = {start: 0}
        waiting = deque([start])
        while waiting:
            net = waiting.popleft()
            if net in order:
                continue
            order[net] = distance[net]
            for name, pin in self.loads[net]:
                master, nets = self.cells[name]
                step = 0 if master.startswith(BUFFERS) else 1
                if "CLK" in nets or distance[net] + step > 8:
                    continue
                for output in OUTPUTS & nets.keys():
                    if distance[net] + step < distance.get(nets[output], 9):
                        distance[nets[output]] = distance[net] + step
                        (waiting.appendleft if step == 0 else waiting.append)(nets[output])
        return list(order)

    # SYNCHRONIZER
    # The reset is the first net after stage 2 that is also reached from exit stage 2 and
    # reaches a reset pin of the domain through its buffer tree. The clock is taken at the
    # stage-2 clock pin and the stages at their Q pins.
    def synchronizer(self, sync):
        faults = []
        flops = {}
        for stage in STAGES:
            flops[stage], fault = self.flop(sync, stage)
            if fault:
                faults.append(fault)
        if faults:
            return None, faults
        root = self.clock_root(self.cells[flops["stage2"]][1]["CLK"])
        for stage in STAGES:
            if self.clock_root(self.cells[flops[stage]][1]["CLK"]) != root:
                faults.append(f"{flops[stage]} is not clocked from {root} as {flops['stage2']} is")
        exit_reach = set(self.fan_out(self.cells[flops["exit_stage2"]][1]["Q"]))
        reset, loads = None, 0
        for net in self.fan_out(self.cells[flops["stage2"]][1]["Q"])[1:]:
            if net in exit_reach:
                loads = self.reset_pins(net, root)
                if loads:
                    reset = net
                    break
        if reset is None:
            faults.append(f"no net after {flops['stage2']} and {flops['exit_stage2']} reaches a reset pin clocked from {root}")
        if faults:
            return None, faults
        probe = {
            "reset": reference(self.module, reset),
            "clock": f"{reference(self.module, flops['stage2'])}.CLK",
            "stage1": f"{reference(self.module, flops['stage1'])}.Q",
            "stage2": f"{reference(self.module, flops['stage2'])}.Q",
        }
        note = f"{sync}: reset {reset} ({loads} reset pins), clock root {root}"
        return probe, note


port = Level(modules[arguments.port])
top = Level(modules[arguments.top])
partitions = arguments.partitions.split(",")
faults = []

for partition in partitions:
    masters = [master for master, name, pins in top.module.instances if name == partition]
    if masters != [arguments.port]:
        faults.append(f"{arguments.top} has no instance {partition} of {arguments.port}")

domains = []
for sync in ("u_core_reset", "u_stream_reset"):
    probe, note = port.synchronizer(sync)
    domains.append((port, sync, probe, note))
for sync in ("u_core_reset_sync", "u_axi_reset_sync"):
    probe, note = top.synchronizer(sync)
    domains.append((top, sync, probe, note))
for level, sync, probe, note in domains:
    if probe is None:
        faults += [f"{level.module.name}: {fault}" for fault in note]
    else:
        print(f"PROBE {level.module.name} {note}")

if faults:
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"FAIL exit probe paths: {len(faults)} probes not found")
    sys.exit(1)


def line(index, scope, probe):
    paths = [f"{scope}.{probe[kind]}" for kind in ("reset", "clock", "stage1", "stage2")]
    return f"  `EXIT_DOMAIN({index}, {', '.join(paths)})\n"


text = ""
for number, partition in enumerate(partitions):
    for offset in range(2):
        text += line(2 * number + offset, f"{arguments.scope}.{partition}", domains[offset][2])
text += line(8, arguments.scope, domains[2][2])
text += line(9, arguments.scope, domains[3][2])
Path(arguments.output).write_text(text)
print(f"PASS exit probe paths: {2 * len(partitions) + 2} domains written to {arguments.output}")
