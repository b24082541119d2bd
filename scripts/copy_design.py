#!/usr/bin/env python3
"""Write the design description of a copy of the sources: every source and bench file taken from the copy."""
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
copy = args.copy.rstrip("/")


def moved(path):
    target = f"{copy}/{path}"
    if not pathlib.Path(target).is_file():
        sys.exit(f"copy_design: {target} is not in the copy")
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
pathlib.Path(args.out).write_text(json.dumps(design, indent=1) + "\n")
