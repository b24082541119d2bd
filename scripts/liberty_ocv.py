#!/usr/bin/env python3
"""Give every delay arc of a block's Liberty view the on-chip variation that its check arcs already carry.

The view writer takes the session's derates into setup and hold arcs alone, and writes clock-to-output,
combinational and clock-tree arcs without them. The delay tables of late arcs are multiplied by the late derate and
those of early arcs (sdf_cond 1'b1, min_clock_tree_path) by the early one. Transition tables and check arcs stay.
"""

import argparse
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable", "clear", "preset"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
               "removal_rising", "removal_falling", "min_pulse_width", "minimum_period", "skew_rising", "skew_falling",
               "non_seq_setup_rising", "non_seq_hold_rising"}
TABLE = re.compile(r"((?:cell_rise|cell_fall)\s*\(\w*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces after offset {start}")


def attribute(group, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", group, re.M)
    return match.group(1).strip() if match else None


def table_values(group):
    return [[float(number) for number in NUMBER.findall(values.group(2))] for values in TABLE.finditer(group)]


def scale(group, factor):
    def scaled(values):
        numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.2f}", values.group(2))
        return values.group(1) + numbers + values.group(3)

    return TABLE.subn(scaled, group)


def derate(text, early, late, path):
    pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M))
    pieces = []
    position = 0
    counts = {"early": 0, "late": 0, "check": 0}
    for pin in pins:
        pin_end = block_end(text, pin.start())
        pairs = {}
        edits = []
        cursor = pin.start()
        while True:
            start = text.find("timing()", cursor, pin_end)
            if start < 0:
                break
            end = block_end(text, start)
            group = text[start:end]
            cursor = end
            kind = attribute(group, "timing_type") or "combinational"
            if kind in CHECK_TYPES:
                counts["check"] += 1
                continue
            if kind == "min_clock_tree_path":
                side = "early"
            elif kind == "max_clock_tree_path":
                side = "late"
            elif kind in DELAY_TYPES:
                side = "early" if attribute(group, "sdf_cond") == "1'b1" else "late"
                key = (attribute(group, "related_pin"), kind, attribute(group, "timing_sense"))
                pairs.setdefault(key, {}).setdefault(side, []).append(table_values(group))
            else:
                raise ValueError(f"{path}: pin {pin.group(1)}: timing type {kind} is neither a delay nor a check")
            changed, count = scale(group, early if side == "early" else late)
            if count == 0:
                raise ValueError(f"{path}: pin {pin.group(1)}: {kind} arc without delay tables")
            edits.append((start, end, changed))
            counts[side] += 1
        for (related, kind, sense), sides in pairs.items():
            label = f"{path}: pin {pin.group(1)} from {related} ({kind})"
            if len(sides.get("early", [])) != 1 or len(sides.get("late", [])) != 1:
                raise ValueError(f"{label}: {len(sides.get('early', []))} early and {len(sides.get('late', []))} "
                                 f"late arcs, one of each expected")
            for early_table, late_table in zip(sides["early"][0], sides["late"][0]):
                if len(early_table) == len(late_table) and min(early_table) > max(late_table):
                    raise ValueError(f"{label}: the early arc lies wholly above the late one")
        for start, end, changed in edits:
            pieces.append(text[position:start])
            pieces.append(changed)
            position = end
    pieces.append(text[position:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    args = parser.parse_args()
    try:
        text = open(args.liberty).read()
        if re.search(r"^\s*(ocv_|lvf_|timing_derate)", text, re.M):
            raise ValueError(f"{args.liberty}: the view already holds variation tables")
        result, counts = derate(text, args.early, args.late, args.liberty)
        if counts["late"] == 0:
            raise ValueError(f"{args.liberty}: no delay arc found")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(result)
    print(f"{args.out}: {counts['late']} late delay arcs x{args.late}, {counts['early']} early x{args.early}, "
          f"{counts['check']} check arcs as written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
