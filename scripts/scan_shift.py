#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from netlist import BUFFERS, INVERTERS, SCAN_FLOPS, flatten, parse


# CHAINS
# Each chain is followed from its scan input port through buffers, delay cells and
# inverters to a scan flop's SCD pin, and on from the flop's Q or Q_N, to its output port.
def trace(cells, chains):
    sinks = defaultdict(list)
    for master, name, pins in cells:
        if master.startswith(SCAN_FLOPS) and "SCD" in pins:
            sinks[pins["SCD"]].append(("flop", name, pins))
        elif master.startswith(BUFFERS) and "A" in pins:
            sinks[pins["A"]].append(("buffer", name, pins.get("X")))
        elif master.startswith(INVERTERS) and "A" in pins:
            sinks[pins["A"]].append(("inverter", name, pins.get("Y")))

    def next_stops(starts):
        stops = []
        seen = set()
        while starts:
            net, inverted = starts.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for kind, name, other in sinks[net]:
                if kind == "flop" and not inverted:
                    stops.append((name, other))
                elif kind == "buffer":
                    starts.append((other, inverted))
                elif kind == "inverter":
                    starts.append((other, not inverted))
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and not inverted:
                stops.append((f"scan_out[{match.group(1)}]", None))
        return stops

    lengths = {}
    for chain in range(chains):
        stops = next_stops([(f"scan_in[{chain}]", False)])
        length = 0
        while True:
            if len(stops) != 1:
                lengths[chain] = f"broken after {length} flops ({len(stops)} next stops)"
                break
            name, pins = stops[0]
            if pins is None:
                lengths[chain] = length if name == f"scan_out[{chain}]" else f"ends at {name}"
                break
            length += 1
            if length > 100000:
                lengths[chain] = "loops"
                break
            stops = next_stops([(pins.get("Q"), False), (pins.get("Q_N"), True)])
    return lengths


# SIMULATION
# A chain passes when, from some lag on, every bit that comes out equals the bit that went
# in exactly that many lines earlier, and the lag equals the chain's length in flops.
def shifted_lags(log, chains):
    lines = [line.split() for line in open(log) if line.startswith("SHIFT ")] if os.path.isfile(log) else []
    if not lines or lines[-1] != ["SHIFT", "END"]:
        raise SystemExit(f"FAIL scan-shift: the simulation did not finish ({log})")
    rows = [line for line in lines if len(line) == 4]
    inputs = [row[2][::-1] for row in rows]
    outputs = [row[3][::-1] for row in rows]
    lags = {}
    for chain in range(chains):
        sent = [row[chain] for row in inputs]
        seen = [row[chain] for row in outputs]
        lags[chain] = None
        for lag in range(1, len(rows) - 256):
            if all(seen[line] == sent[line - lag] for line in range(lag, len(rows))):
                lags[chain] = lag
                break
    return lags, len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["lengths", "judge"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--log")
    parser.add_argument("--levels", default="", help="groups of chains held to their own mean, as 0-3,4-15")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cells, _ = flatten(parse(arguments.netlists), arguments.top)
    lengths = trace(cells, arguments.chains)
    if arguments.action == "lengths":
        longest = max((length for length in lengths.values() if isinstance(length, int)), default=0)
        print(longest)
        return

    lags, cycles = shifted_lags(arguments.log, arguments.chains)
    faults = []
    print(f"{'chain':>5} {'flops':>7} {'shifted':>8}")
    for chain in range(arguments.chains):
        length, lag = lengths[chain], lags[chain]
        print(f"{chain:>5} {length!s:>7} {lag!s:>8}")
        if not isinstance(length, int):
            faults.append(f"chain {chain} {length}")
        if lag is None:
            faults.append(f"chain {chain} pattern not seen at scan_out in {cycles} cycles")
        elif isinstance(length, int) and lag != length:
            faults.append(f"chain {chain} pattern after {lag} cycles for {length} flops")

    groups = [range(arguments.chains)]
    if arguments.levels:
        groups = [range(int(first), int(last) + 1) for first, last in
                  (group.split("-") for group in arguments.levels.split(","))]
    spreads = []
    for group in groups:
        counted = [lengths[chain] for chain in group if isinstance(lengths[chain], int)]
        if not counted:
            continue
        mean = sum(counted) / len(counted)
        spread = max(abs(length - mean) / mean for length in counted) * 100
        spreads.append(f"chains {group[0]}-{group[-1]} mean {mean:.1f}, widest {spread:.1f}% off")
        if spread > 10:
            faults.append(f"chains {group[0]}-{group[-1]} {spread:.1f}% off their mean")

    figure = f"{arguments.chains} chains of {arguments.top}, {'; '.join(spreads)}"
    if faults:
        print(f"FAIL scan-shift: {figure}; {'; '.join(faults[:6])}")
        sys.exit(1)
    print(f"PASS scan-shift: {figure}")


if __name__ == "__main__":
    main()
