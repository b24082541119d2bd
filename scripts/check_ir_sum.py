#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per supply net, from the sign-off reports."""
import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?) %")
VOLTS = re.compile(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?) mV")


def drops(path):
    """{net: (percent, millivolts or None, status)} of one report, or a reason why there is none."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    check = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    if not isinstance(check, dict):
        left_out = "the ir check was not run" if "ir" in report.get("not_run", []) else "there is no ir check"
        return None, f"{path}: {left_out} (verdict {report.get('verdict')})"
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        if item.get("status") not in ("pass", "fail"):
            return None, f"{path}: {name} is {item.get('status')}: {item.get('text')}"
        value = DROP.match(item.get("text", ""))
        if not value:
            return None, f"{path}: {name} has no drop in '{item.get('text')}'"
        volts = VOLTS.search(item.get("text", ""))
        found[net] = (float(value.group(1)), float(volts.group(1)) if volts else None, item["status"])
    if not found:
        return None, f"{path}: the ir check has no drop/NET item (status {check.get('status')})"

    # The figure is the worst net, so it must agree with the items read above.
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    worst = max(value for value, _, _ in found.values())
    if not isinstance(figure, (int, float)) or abs(figure - worst) > 1e-4 * max(1.0, abs(figure)):
        return None, f"{path}: ir_drop_pct is {figure}, the worst drop/NET item {worst}"
    return found, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel", required=True, help="sign-off report.json of the partition")
    parser.add_argument("--tile", required=True, help="sign-off report.json of the tile")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per net")
    arguments = parser.parse_args()

    levels = {}
    for level, path in (("channel", arguments.channel), ("tile", arguments.tile)):
        found, reason = drops(path)
        if found is None:
            print(f"FAIL {level}: {reason}")
        else:
            levels[level] = found
    if len(levels) < 2:
        return 1

    nets = sorted(set(arguments.nets) | set(levels["channel"]) | set(levels["tile"]))
    failures = 0
    for net in nets:
        missing = [level for level, found in levels.items() if net not in found]
        if missing:
            print(f"FAIL {net}: no drop/{net} in the report of {' and '.join(missing)}")
            failures += 1
            continue
        channel, tile = levels["channel"][net], levels["tile"][net]
        total = channel[0] + tile[0]
        millivolts = ""
        if channel[1] is not None and tile[1] is not None:
            millivolts = f" ({channel[1]:g} + {tile[1]:g} = {channel[1] + tile[1]:.3g} mV)"
        ok = total <= arguments.limit
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {net}: channel {channel[0]:.4g}% ({channel[2]} at its own limit)"
              f" + tile {tile[0]:.4g}% ({tile[2]} at its own limit) = {total:.4g}%{millivolts},"
              f" limit {arguments.limit:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
