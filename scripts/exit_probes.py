#!/usr/bin/env python3
import argparse
import re
import sys

# The bound of the specification, section Scan: rising edges of each domain's own clock with
# its reset asserted after test_mode falls.
EDGES_MIN = 2
EDGES_MAX = 3
DOMAINS = [f"u_port{i} {kind}" for i in range(4) for kind in ("core", "stream")] + ["top core", "top AXI"]
STAGES = ("1", "0")

RESULT = re.compile(r"^EXIT stages ([01]), (.+?): reset for (\d+) edges, first (\S+) ns after the fall(.*)$")

parser = argparse.ArgumentParser()
parser.add_argument("log", help="log of the delay harness's run")
args = parser.parse_args()

results = {}
failures = []
ended = False
with open(args.log, errors="replace") as log:
    for line in log:
        line = line.rstrip("\n")
        match = RESULT.match(line)
        if match:
            stages, domain, edges, first, remark = match.groups()
            key = (stages, domain)
            if key in results:
                failures.append(f"stages {stages}, {domain}: counted twice")
            results[key] = (int(edges), first, remark.lstrip(", "))
        elif line.startswith("EXIT FAIL "):
            failures.append(f"the harness reports: {line.removeprefix('EXIT FAIL ')}")
        elif re.search(r": end at core cycle \d+$", line):
            ended = True

print(f"{'domain':<16}" + "".join(f"{'stages at ' + stages:>26}" for stages in STAGES))
for domain in DOMAINS:
    cells = []
    for stages in STAGES:
        result = results.get((stages, domain))
        if result is None:
            cells.append("no probe result".rjust(26))
            failures.append(f"stages {stages}, {domain}: no probe result")
            continue
        edges, first, remark = result
        cells.append(f"{edges} edges, {float(first):.3f} ns".rjust(26))
        if remark:
            failures.append(f"stages {stages}, {domain}: {remark}")
        if not EDGES_MIN <= edges <= EDGES_MAX:
            failures.append(f"stages {stages}, {domain}: {edges} edges, expected {EDGES_MIN} to {EDGES_MAX}")
    print(f"{domain:<16}" + "".join(cells))
for stages, domain in sorted(set(results) - {(stages, domain) for stages in STAGES for domain in DOMAINS}):
    failures.append(f"stages {stages}, {domain}: not a domain of the design")
if not ended:
    failures.append("the run did not reach the end of its sequence")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"FAIL exit probes: {len(failures)} failures")
    sys.exit(1)
print(f"PASS exit probes: {len(DOMAINS)} domains held in reset for {EDGES_MIN} to {EDGES_MAX} edges in both exits")
