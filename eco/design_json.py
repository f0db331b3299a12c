#!/usr/bin/env python3
"""Write the design description of the patched copy, whose sources lie under one folder."""
import json
import sys

design_path, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
