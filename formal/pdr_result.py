import json
import re
import sys

log_path, map_path = sys.argv[1], sys.argv[2]
log = open(log_path).read()
asserts = json.load(open(map_path))["asserts"]

proved = re.search(r"^Property proved\.\s+Time =\s+([\d.]+) sec", log, re.M)
failed = re.search(r"^Output (\d+) of miter .* was asserted in frame (\d+)\.\s+Time =\s+([\d.]+) sec", log, re.M)

if proved:
    print(f"PROVED in {float(proved.group(1)):.0f} s")
    sys.exit(0)

# Signal correspondence can prove every output before PDR starts. The network left has
# no register and no gate, so each output is a constant or an input, and PDR finds a
# counterexample for every one that is not constant 0.
reduced = re.findall(r"lat =\s*(\d+)\s+and =\s*(\d+)", log)
if not failed and reduced and reduced[-1] == ("0", "0") and re.search(r"^All outputs solved", log, re.M):
    print("PROVED by signal correspondence, no register left for PDR")
    sys.exit(0)

if failed:
    output, frame, seconds = int(failed.group(1)), int(failed.group(2)), float(failed.group(3))
    name = asserts[output][-1].lstrip("\\") if output < len(asserts) else f"output {output}"
    print(f"COUNTEREXAMPLE on {name} at step {frame}, after {seconds:.0f} s")
    sys.exit(3)

print("UNDECIDED")
sys.exit(2)
