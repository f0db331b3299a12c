#!/usr/bin/env python3
"""Write the design description of the patched copy, whose sources lie under one folder."""
import glob
import json
import os
import sys

design_path, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    return f"{folder}/{path}"


# RTL files that the patch adds follow the frozen ones.
files = [moved(path) for path in design["files"]]
files += sorted(set(glob.glob(f"{folder}/rtl/*.sv")) - set(files))
missing = [path for path in files if not os.path.exists(path)]
if missing:
    sys.exit(f"design_json: missing {' '.join(missing)}")
design["files"] = files
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
