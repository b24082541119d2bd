#!/usr/bin/env python3
"""Feedback latency in clk_seq cycles, from the tile testbench's log or the sign-off report."""
import argparse
import json
import re
import sys

FIGURE = re.compile(r"^FIGURE feedback_latency_cycles\s+(\S+)\s*$")
CHANNEL = re.compile(r"^channel (\d+): feedback in cycle (\d+), first changed DAC word in cycle (\d+), latency (-?\d+)\s*$")
NAMES = ("bench_feedback_latency_cycles", "bench_max_feedback_latency_cycles")


def from_log(path, channels):
    """The worst latency of one run of the feedback test, or a reason why there is none."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    figure = None
    worst = None
    seen = set()
    for number, line in enumerate(lines, 1):
        match = FIGURE.match(line)
        if match:
            try:
                figure = int(match.group(1))
            except ValueError:
                return None, f"{path}:{number}: latency '{match.group(1)}' is not a whole number"
            continue
        if line.startswith("channel ") and "latency" in line:
            match = CHANNEL.match(line)
            if not match:
                return None, f"{path}:{number}: unparsed line '{line}'"
            channel, feedback, word, latency = map(int, match.groups())
            if word - feedback != latency:
                return None, f"{path}:{number}: cycles {feedback} to {word} are not a latency of {latency}"
            seen.add(channel)
            worst = latency if worst is None else max(worst, latency)
    if figure is None:
        return None, f"{path} has no FIGURE feedback_latency_cycles line"
    if seen != set(range(channels)):
        return None, f"{path} measures channels {sorted(seen)}, expected 0 to {channels - 1}"
    if worst != figure:
        return None, f"{path} gives the figure {figure}, its channel lines {worst} at worst"
    return figure, f"worst over {len(seen)} channels"


def from_report(path):
    """The worst latency over the bench runs that sign-off recorded, or a reason why there is none."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    bench = report.get("checks", {}).get("bench")
    if not isinstance(bench, dict):
        return None, f"{path} has no bench check (verdict {report.get('verdict')})"

    # a figure is only taken from runs of the feedback test that passed
    runs = [item for item in bench.get("items", []) if item.get("name", "").startswith("run/test=feedback,")]
    if not runs:
        return None, f"{path}: the bench has no run of the feedback test"
    failed = [item["name"] for item in runs if item.get("status") != "pass"]
    if failed:
        return None, f"{path}: {', '.join(failed)} did not pass"

    values = []
    for name in NAMES:
        entry = bench.get("figures", {}).get(name)
        if entry is None:
            continue
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            return None, f"{path}: {name} is {value!r}"
        values.append(value)
    if not values:
        return None, f"{path}: the bench check has no {NAMES[0]}"
    plural = "s" if len(runs) != 1 else ""
    return max(values), f"worst over {len(runs)} run{plural} of the feedback test"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="log of a run of the tile testbench's feedback test")
    parser.add_argument("--report", help="sign-off report.json of the tile")
    parser.add_argument("--limit", type=int, default=18, help="clk_seq cycles")
    parser.add_argument("--channels", type=int, default=4)
    arguments = parser.parse_args()
    if not arguments.log and not arguments.report:
        print("FAIL inputs: neither a log nor a report")
        return 1

    failures = 0
    sources = []
    if arguments.log:
        sources.append(("log", from_log(arguments.log, arguments.channels)))
    if arguments.report:
        sources.append(("report", from_report(arguments.report)))
    for name, (value, detail) in sources:
        if value is None:
            print(f"FAIL feedback latency ({name}): {detail}")
            failures += 1
            continue
        ok = value <= arguments.limit
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} feedback latency ({name}): {value:g} clk_seq cycles from the"
              f" feedback pins to the first affected DAC word, limit {arguments.limit}; {detail}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
