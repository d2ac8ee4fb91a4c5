#!/usr/bin/env python3
# ============================================================================
# design_json.py -- design description of the patched copy
# ============================================================================
import json
import sys

source, root = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The bench reads its cases from tests/cases unless told another folder
bench["plusargs"] = [f"{args} +cases={root}/tests/cases" for args in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
