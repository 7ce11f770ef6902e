#!/usr/bin/env python3
"""Design description of the patched copy: its sources and bench in the copy's folder."""

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: design_paths.py DESIGN_JSON COPY_FOLDER")
source, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as file:
    design = json.load(file)


def moved(path):
    return f"{folder}/{path}"


# Point the RTL, bench, model and constraints at the copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
