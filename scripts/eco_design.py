#!/usr/bin/env python3
"""Write a design description whose RTL and testbench files point at a patched copy."""
import json
import os
import sys

source, copy_root, target = sys.argv[1:4]
design = json.load(open(source))


def patched(path):
    candidate = os.path.join(copy_root, path)
    return candidate if path.startswith(("rtl/", "tb/")) and os.path.exists(candidate) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
