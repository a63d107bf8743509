#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project root."""

import json
import sys

source, prefix, output = sys.argv[1:4]
with open(source) as file:
    design = json.load(file)

# move the copy's sources under its folder
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{prefix}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"wordflags: {output} with {len(design['files'])} sources under {prefix}")
