#!/usr/bin/env python3
"""Fails on a negative worst slack in the flow's per-clock report of a stage,
unless signoff/pending lists it as flow_slack/LEVEL/STAGE/CLOCK/CHECK."""
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

report = pathlib.Path(args.report)
if not report.is_file():
    sys.exit(f"FAIL no slack report {report}")

listed = set()
pending = pathlib.Path(args.pending)
if pending.is_file():
    for line in pending.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            listed.add(fields[0])

lines = report.read_text().splitlines()
if not lines or lines[0].split() != ["clock", "check", "corner", "worst_slack_ps"]:
    sys.exit(f"FAIL {report} does not start with the expected header")

failures = 0
seen = 0
for line in lines[1:]:
    fields = line.split()
    if len(fields) != 4:
        sys.exit(f"FAIL unparsed line in {report}: {line!r}")
    clock, check, corner, slack = fields
    try:
        slack = float(slack)
    except ValueError:
        sys.exit(f"FAIL unparsed slack in {report}: {line!r}")
    seen += 1
    key = f"flow_slack/{args.level}/{args.stage}/{clock}/{check}"
    if slack < 0 and key not in listed:
        print(f"FAIL {key}: {slack:.1f} ps, not in {pending}")
        failures += 1
    elif slack < 0:
        print(f"PENDING {key}: {slack:.1f} ps")
    else:
        print(f"PASS {key}: {slack:.1f} ps")

if seen == 0:
    sys.exit(f"FAIL {report} lists no clock")
sys.exit(1 if failures else 0)
