#!/usr/bin/env python3
"""The design description of the patched copy: design.json with its sources, bench and model in the copy."""

import json
import sys

source, copy, output = sys.argv[1:4]
design = json.load(open(source))
moved = ("rtl/", "tb/", "tests/", "model/")


def relocate(path):
    return f"{copy}/{path}" if path.startswith(moved) else path


design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [relocate(path) for path in design["bench"]["data"]]
design["model"] = relocate(design["model"])
for key in ("inc",):
    design[key] = [relocate(path) for path in design[key]]
    design["bench"][key] = [relocate(path) for path in design["bench"][key]]
# The bench reads its cases from tests/cases unless told otherwise, and the copy's are its own.
design["bench"]["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in design["bench"]["plusargs"]]
json.dump(design, open(output, "w"), indent=2)
open(output, "a").write("\n")
