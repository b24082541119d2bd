#!/usr/bin/env python3
"""Writes runs/signoff.csv, the recorded main figures that sign-off's 'record' check compares a run with, from the
report.json of each level's sign-off run. The figures kept are those named in the existing file, so that the
record keeps its rows; a figure missing from a report fails."""
import argparse
import csv
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--record", default="runs/signoff.csv")
parser.add_argument("--report", action="append", required=True, metavar="NAME=REPORT_JSON")
# A top's power counts each partition at the power of the partition's own run, but only where sign-off matched that
# run to the partition's GDS. For a top run without it, TOP=PARTITION:COUNT adds COUNT times the partition's power.
parser.add_argument("--level-power", action="append", default=[], metavar="TOP=PARTITION:COUNT")
args = parser.parse_args()

record = pathlib.Path(args.record)
with record.open(newline="") as handle:
    rows = list(csv.DictReader(handle))
if not rows or list(rows[0].keys()) != ["name", "figure", "value"]:
    sys.exit(f"FAIL {record} does not have the columns name, figure, value")

reports = {}
for item in args.report:
    name, _, path = item.partition("=")
    report = json.loads(pathlib.Path(path).read_text())
    if report.get("name") != name:
        sys.exit(f"FAIL {path} is the report of {report.get('name')!r}, not {name!r}")
    reports[name] = report["figures"]

for item in args.level_power:
    top, _, rest = item.partition("=")
    partition, _, count = rest.partition(":")
    if top not in reports or partition not in reports or not count.isdigit():
        sys.exit(f"FAIL --level-power {item}: give TOP=PARTITION:COUNT of two given reports")
    reports[top] = dict(reports[top], power_mw=reports[top]["power_mw"] + int(count) * reports[partition]["power_mw"])

out = []
for row in rows:
    name, figure = row["name"], row["figure"]
    if name not in reports:
        sys.exit(f"FAIL no report given for {name}")
    if figure not in reports[name]:
        sys.exit(f"FAIL {name}'s report has no figure {figure}")
    value = reports[name][figure]
    out.append({"name": name, "figure": figure, "value": f"{value:.6g}" if isinstance(value, float) else value})

with record.open("w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(out)
print(f"record {record}: {len(out)} figures from {', '.join(sorted(reports))}")
