#!/usr/bin/env python3
# Design description of a source copy

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder under the project root that holds design.json and its sources")
args = parser.parse_args()

copy = Path(args.copy)
design_file = copy / "design.json"
design = json.loads(design_file.read_text())
missing = []


# Point a path at the copy where the copy holds it, else leave it on the project's file
def rebase(path):
    if (copy / path).exists():
        return str(copy / path)
    if not Path(path).exists():
        missing.append(path)
    return path


# Rebase the sources, the bench and the model
design["files"] = [rebase(path) for path in design["files"]]
design["inc"] = [rebase(path) for path in design.get("inc") or []]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [rebase(path) for path in bench.get(key) or []]
if design.get("model"):
    design["model"] = rebase(design["model"])

if missing:
    sys.exit(f"rebase_design: {design_file} names files that exist nowhere: {' '.join(missing)}")
design_file.write_text(json.dumps(design, indent=2) + "\n")
print(f"rebase_design: {design_file} names {len(design['files'])} sources and {len(bench['files'])} bench files "
      f"under {copy}")
