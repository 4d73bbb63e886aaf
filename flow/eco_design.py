import json
import os
import sys

# usage: eco_design.py SOURCE_COPY OUTPUT; the design description of a patched copy of the sources
copy, output = sys.argv[1:3]
design = json.load(open(os.path.join(copy, "design.json")))


def moved(path):
    return path if os.path.isabs(path) else os.path.join(copy, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
# the bench runs from the project's root, so each run names the copy's case files
design["bench"]["plusargs"] = [f"{entry} +cases={moved('tests/cases')}" for entry in design["bench"]["plusargs"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
