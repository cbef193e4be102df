#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  Design description of the patched copy, from the root
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="the patched copy, relative to the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(os.path.join(args.source, "design.json")) as handle:
    design = json.load(handle)


def under(path):
    if not os.path.exists(os.path.join(args.source, path)):
        sys.exit(f"design_json: {path} is not in {args.source}")
    return os.path.join(args.source, path)


# Sign-off reads every path from the project root, and the bench finds its
# vectors with +cases, so the copy's vectors are named in every run.
design["files"] = [under(path) for path in design["files"]]
design["inc"] = [under(path) for path in design["inc"]]
design["model"] = under(design["model"])
bench = design["bench"]
bench["files"] = [under(path) for path in bench["files"]]
bench["inc"] = [under(path) for path in bench["inc"]]
bench["data"] = [under(path) for path in bench["data"]]
cases = under("tests/cases")
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
