#!/usr/bin/env python3
"""The frozen check's except list of the ECO: the cells that the change list removes.

--write prints the list as the configuration holds it; --check compares the configuration with the change list.
"""
import argparse
import json
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--changes", required=True)
parser.add_argument("--config", default="signoff/tile_eco.toml")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--write", action="store_true")
group.add_argument("--check", action="store_true")
args = parser.parse_args()

removed = sorted(name.replace("\\", "") for name in json.load(open(args.changes))["remove"])
if not removed:
    sys.exit("eco_frozen_except: the change list removes no cell")

if args.write:
    print("except = [")
    for start in range(0, len(removed), 8):
        print("  " + " ".join(f'"{name}",' for name in removed[start:start + 8]))
    print("]")
    sys.exit(0)

with open(args.config, "rb") as file:
    listed = sorted(tomllib.load(file).get("frozen", {}).get("except", []))
missing = sorted(set(removed) - set(listed))
extra = sorted(set(listed) - set(removed))
for name in missing:
    print(f"FAIL removed cell {name} is not listed")
for name in extra:
    print(f"FAIL listed cell {name} is not removed")
if missing or extra:
    sys.exit(1)
print(f"frozen except list: {len(listed)} removed cells listed: PASS")
