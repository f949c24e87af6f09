#!/usr/bin/env python3
# Design description of the patched copy
"""Write the copy's design.json with its source paths moved into the copy.

The specification, the flow settings and the constraints stay those of the
project, since the ECO changes neither."""
import json
import sys

copy_dir, out_file = sys.argv[1], sys.argv[2]
design = json.load(open(f"{copy_dir}/design.json"))


def moved(path):
    return f"{copy_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, open(out_file, "w"), indent=2)
print(f"design_copy: wrote {out_file} for {len(design['files'])} RTL files")
