#!/usr/bin/env python3
"""Write the design description of the patched copy, whose sources lie under one folder."""
import glob
import json
import os
import sys

# The paths name the copy's final folder, while the files are looked for where the patches were applied.
design_path, folder, patched = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3].rstrip("/")
with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    return f"{folder}/{path}"


# RTL files that the patch adds follow the frozen ones.
files = [moved(path) for path in design["files"]]
added = [f"{folder}/rtl/{os.path.basename(path)}" for path in glob.glob(f"{patched}/rtl/*.sv")]
files += sorted(set(added) - set(files))
missing = [path for path in files if not os.path.exists(patched + path[len(folder):])]
if missing:
    sys.exit(f"design_json: missing {' '.join(missing)}")
design["files"] = files
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
