#!/usr/bin/env python3
"""Write a design file whose sources are those of a copy of the project."""
import json
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def moved(paths):
    return [f"{copy_dir}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = moved(bench[key])
json.dump(design, sys.stdout, indent=2)
print()
