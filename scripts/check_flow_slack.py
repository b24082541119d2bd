#!/usr/bin/env python3
"""Fails on a negative worst slack in the flow's per-clock report of a stage, unless signoff/pending lists it
as flow_slack/LEVEL/STAGE/CLOCK/CHECK with its figure and worst endpoint:

    flow_slack/LEVEL/STAGE/CLOCK/CHECK  -12.9 ps ENDPOINT/PIN  reason

A listed slack fails when the report's is worse than the figure or ends at another endpoint. There is no
tolerance, since both files give the slack to 0.1 ps."""
import argparse
import pathlib
import sys

HEADER = ["clock", "check", "corner", "worst_slack_ps", "worst_endpoint"]


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

report = pathlib.Path(args.report)
if not report.is_file():
    sys.exit(f"FAIL no slack report {report}")

# flow_slack rows; other rows are sign-off's and are left alone
listed = {}
pending = pathlib.Path(args.pending)
if pending.is_file():
    for number, line in enumerate(pending.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#") or not fields[0].startswith("flow_slack/"):
            continue
        try:
            figure = float(fields[1])
        except (IndexError, ValueError):
            figure = None
        if figure is None or len(fields) < 5 or fields[2] != "ps":
            sys.exit(f"FAIL {pending} line {number}: a flow_slack row needs KEY FIGURE ps ENDPOINT REASON: {line!r}")
        if fields[0] in listed:
            sys.exit(f"FAIL {pending} line {number}: {fields[0]} is listed twice")
        listed[fields[0]] = (figure, plain(fields[3]))

# Reports written before the endpoint column have four columns. A listed slack in one fails, since its endpoint
# is not known.
lines = report.read_text().splitlines()
header = lines[0].split() if lines else []
if header not in (HEADER, HEADER[:4]):
    sys.exit(f"FAIL {report} does not start with the expected header")

failures = 0
seen = 0
for line in lines[1:]:
    fields = line.split()
    if len(fields) != len(header):
        sys.exit(f"FAIL unparsed line in {report}: {line!r}")
    clock, check, corner, slack = fields[:4]
    endpoint = plain(fields[4]) if len(fields) == 5 else None
    try:
        slack = float(slack)
    except ValueError:
        sys.exit(f"FAIL unparsed slack in {report}: {line!r}")
    seen += 1
    key = f"flow_slack/{args.level}/{args.stage}/{clock}/{check}"
    at = f" at {endpoint}" if endpoint else ""
    if slack >= 0:
        note = f", listed at {listed[key][0]:.1f} ps and met now, so the row can go" if key in listed else ""
        print(f"PASS {key}: {slack:.1f} ps{note}")
        continue
    if key not in listed:
        print(f"FAIL {key}: {slack:.1f} ps{at}, not in {pending}")
        failures += 1
        continue
    figure, listed_endpoint = listed[key]
    if endpoint is None:
        print(f"FAIL {key}: {slack:.1f} ps, the report gives no endpoint to hold against {listed_endpoint}")
        failures += 1
    elif slack < figure:
        print(f"FAIL {key}: {slack:.1f} ps{at}, worse than the {figure:.1f} ps listed in {pending}")
        failures += 1
    elif endpoint != listed_endpoint:
        print(f"FAIL {key}: {slack:.1f} ps at {endpoint}, {pending} lists {listed_endpoint}")
        failures += 1
    else:
        print(f"PENDING {key}: {slack:.1f} ps at {endpoint}, listed at {figure:.1f} ps")

if seen == 0:
    sys.exit(f"FAIL {report} lists no clock")
sys.exit(1 if failures else 0)
