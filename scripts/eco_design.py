#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_design.py  Design description of the patched copy
# ---------------------------------------------------------------
import json
import sys

source, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as handle:
    design = json.load(handle)

design["files"] = [f"{copy_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy_dir}/{name}" for name in design["bench"]["files"]]

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
