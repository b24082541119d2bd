#!/usr/bin/env python3
"""Bad cases for the hand-off checks: a LEF with one pin moved, a GDS with one cell read twice, and a Liberty with
one arc made faster."""

import argparse
import re
import sys


def move_pin(args):
    text = open(args.lef).read()
    match = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{args.lef}: no pin {args.pin}")

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.groups()[1:])
        return f"{rect.group(1)}RECT  {x1 + args.dx:.3f} {y1 + args.dy:.3f} {x2 + args.dx:.3f} {y2 + args.dy:.3f} ;"

    block, count = re.subn(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, match.group(0), flags=re.M)
    if count == 0:
        sys.exit(f"{args.lef}: pin {args.pin} has no RECT")
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + block + text[match.end():])
    print(f"{args.out}: pin {args.pin} moved by ({args.dx}, {args.dy}) um, {count} shapes")


def double_cell(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None or cell.is_empty():
        sys.exit(f"{args.gds}: no cell {args.cell} with content")
    count = 0
    for index in layout.layer_indexes():
        shapes = db.Shapes()
        shapes.insert(cell.shapes(index))
        cell.shapes(index).insert(shapes)
        count += shapes.size()
    layout.write(args.out)
    print(f"{args.out}: cell {args.cell} holds its {count} shapes twice")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def shift_arc(args):
    text = open(args.liberty).read()
    pin = text.find(f'pin("{args.pin}") {{')
    if pin < 0:
        sys.exit(f"{args.liberty}: no pin {args.pin}")
    pin_end = block_end(text, pin)
    position = pin
    while True:
        start = text.find("timing() {", position, pin_end)
        if start < 0:
            sys.exit(f"{args.liberty}: pin {args.pin} has no late rising_edge arc from {args.related}")
        end = block_end(text, start)
        group = text[start:end]
        if f'related_pin : "{args.related}";' in group and "timing_type : rising_edge;" in group \
                and "sdf_cond" not in group:
            break
        position = end

    def shift(values):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + args.ps:.2f}", values.group(2))
        return values.group(1) + numbers + values.group(3)

    changed, count = re.subn(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()(.*?)(\);)", shift, group, flags=re.S)
    if count != 2:
        sys.exit(f"{args.liberty}: {count} delay tables in the arc, two expected")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"{args.out}: {args.pin} from {args.related}, late delay tables shifted by {args.ps:+.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pin = commands.add_parser("move-pin")
    pin.add_argument("--lef", required=True)
    pin.add_argument("--out", required=True)
    pin.add_argument("--pin", required=True)
    pin.add_argument("--dx", type=float, default=0.0)
    pin.add_argument("--dy", type=float, default=0.0)
    arc = commands.add_parser("shift-arc")
    arc.add_argument("--liberty", required=True)
    arc.add_argument("--out", required=True)
    arc.add_argument("--pin", required=True)
    arc.add_argument("--related", required=True)
    arc.add_argument("--ps", type=float, required=True)
    cell = commands.add_parser("double-cell")
    cell.add_argument("--gds", required=True)
    cell.add_argument("--out", required=True)
    cell.add_argument("--cell", required=True)
    args = parser.parse_args()
    {"move-pin": move_pin, "shift-arc": shift_arc, "double-cell": double_cell}[args.command](args)


if __name__ == "__main__":
    main()
