#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF, against the specification's 32%."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limit", type=float, default=32.0)
args = parser.parse_args()

component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
counts = {"SL": 0, "L": 0, "R": 0}
others = 0
physical = 0
# taps, fill and decap are counted apart, as the specification counts the share without them
physical_only = re.compile(r"^(TAPCELL|FILLER|DECAP)")
inside = False
seen_end = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            seen_end = True
            break
        if not inside:
            continue
        match = component.match(line)
        if not match:
            continue
        master = match.group(1)
        if physical_only.match(master):
            physical += 1
            continue
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if flavor:
            counts[flavor.group(1)] += 1
        else:
            others += 1

if not inside or not seen_end:
    sys.exit(f"FAIL no complete COMPONENTS section in {args.def_file}")
total = sum(counts.values())
if total == 0:
    sys.exit(f"FAIL no standard cells in {args.def_file}")
share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"{verdict} SLVT {counts['SL']} of {total} standard cells, {share:.1f}% (limit {args.limit:.0f}%),"
      f" LVT {counts['L']}, RVT {counts['R']}, other instances {others}, taps, fill and decap {physical}")
sys.exit(0 if verdict == "PASS" else 1)
