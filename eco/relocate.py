#!/usr/bin/env python3
"""Point a copied design.json at the copy's own sources."""

import json
import os
import sys

# signoff reads every path in design.json from the project's root, so each
# source that exists in the copy is renamed to the copy's path.
design_path, copy_dir = sys.argv[1], sys.argv[2]

with open(design_path) as handle:
    design = json.load(handle)


def relocate(path):
    if os.path.exists(os.path.join(copy_dir, path)):
        return os.path.join(copy_dir, path)
    return path


# Rename the design's and the bench's sources
for key in ("files", "inc"):
    design[key] = [relocate(path) for path in design[key]]
design["model"] = relocate(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [relocate(path) for path in design["bench"][key]]

with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

moved = len(design["files"]) + len(design["bench"]["files"])
print(f"relocate: {design_path} now names {moved} sources under {copy_dir}")
