#!/usr/bin/env python3
"""Points the RTL, bench and model paths of a patched design.json into the patched copy."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("design")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")) or path == "tb":
        copy = os.path.join(args.source, path)
        if not os.path.exists(copy):
            sys.exit(f"design_paths: {copy} is missing from the patched copy")
        return copy
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
