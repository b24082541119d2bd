#!/usr/bin/env python3
"""Check a hand-off SDC: that it names no file, and that it gives the port budgets of the project's SDC.

'text' fails on a line that loads or names a file. 'compare' reads the tables that scripts/handoff_sdc.tcl wrote
with the project's SDC and with the hand-off SDC at one corner, and fails where a port's input or output delays
(value, clock and reference pin) differ, or where its worst setup or hold slack differs by more than the tolerance.
"""

import argparse
import re
import sys

FILE_WORDS = re.compile(r"^\s*(source|load|package\s+require)\b|\b(file|open|exec|glob)\s|\binfo\s+script\b"
                        r"|(^|[\s{\"\[])(/|~/|\.\./)\S")


def check_text(args):
    failures = []
    with open(args.sdc) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            if FILE_WORDS.search(code):
                failures.append(f"{args.sdc}:{number}: names a file: {line.strip()}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print(f"sdc text {args.sdc}: {len(failures)} lines name a file: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def read_table(path):
    budgets = {}
    slacks = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != "kind\tport\tvalue":
            raise ValueError(f"{path}: unknown header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("budget", "slack_max", "slack_min"):
                raise ValueError(f"{path}:{number}: unreadable line {line!r}")
            kind, port, value = fields
            if kind == "budget":
                budgets.setdefault(port, set()).add(value)
            else:
                slacks[(port, kind)] = None if value == "none" else float(value)
    if not budgets or not slacks:
        raise ValueError(f"{path}: no port budget or no slack")
    return budgets, slacks


def compare(args):
    project_budgets, project_slacks = read_table(args.project)
    handoff_budgets, handoff_slacks = read_table(args.handoff)
    failures = []
    for port in sorted(set(project_budgets) | set(handoff_budgets)):
        ours = project_budgets.get(port, set())
        theirs = handoff_budgets.get(port, set())
        for line in sorted(ours - theirs):
            failures.append(f"{port}: the hand-off SDC lacks {line}")
        for line in sorted(theirs - ours):
            failures.append(f"{port}: the hand-off SDC adds {line}")
    if set(project_slacks) != set(handoff_slacks):
        failures.append("the two tables list different ports")

    groups = {}
    for (port, kind), value in project_slacks.items():
        groups.setdefault((re.sub(r"\[\d+\]$", "", port), kind), []).append((port, value, handoff_slacks.get((port, kind))))
    report = [f"hand-off SDC against the project's, corner {args.corner}: budgets must be equal and each port's "
              f"worst slack within {args.tolerance} ps", "",
              f"{'ports':<14} {'slack':<9} {'count':>5} {'project':>10} {'hand-off':>10} {'most apart':>10}  status"]
    for (group, kind), rows in sorted(groups.items()):
        timed = [(port, ours, theirs) for port, ours, theirs in rows if ours is not None or theirs is not None]
        if not timed:
            continue
        apart = []
        for port, ours, theirs in timed:
            if ours is None or theirs is None:
                failures.append(f"{port} {kind}: project {ours}, hand-off {theirs}")
                apart.append(float("inf"))
                continue
            apart.append(abs(ours - theirs))
            if abs(ours - theirs) > args.tolerance:
                failures.append(f"{port} {kind}: project {ours:.3f} ps, hand-off {theirs:.3f} ps")
        worst = lambda values: min((value for value in values if value is not None), default=None)
        ours, theirs = worst(row[1] for row in timed), worst(row[2] for row in timed)
        text = lambda value: "none" if value is None else f"{value:.1f}"
        status = "pass" if max(apart) <= args.tolerance else "FAIL"
        report.append(f"{group:<14} {kind:<9} {len(timed):>5} {text(ours):>10} {text(theirs):>10} {max(apart):>10.3f}  {status}")
    report.append("")
    report += [f"FAIL {failure}" for failure in failures[:30]]
    if len(failures) > 30:
        report.append(f"FAIL and {len(failures) - 30} more")
    budget_lines = sum(len(lines) for lines in project_budgets.values())
    report.append(f"sdc {args.corner}: {budget_lines} budget lines on {len(project_budgets)} ports compared, "
                  f"{len(failures)} failures: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(report) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    text = commands.add_parser("text")
    text.add_argument("--sdc", required=True)
    tables = commands.add_parser("compare")
    tables.add_argument("--project", required=True)
    tables.add_argument("--handoff", required=True)
    tables.add_argument("--corner", required=True)
    tables.add_argument("--tolerance", type=float, required=True)
    tables.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return check_text(args) if args.command == "text" else compare(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
