#!/usr/bin/env python3
"""Compare a block's Liberty view with flat timing of its routed layout, port by port.

'wrapper' writes a Verilog top that instantiates the view's cell, so that the timer can read the view alone.
'compare' reads the tables that scripts/handoff_timing.tcl wrote from the flat layout and from the view, at one
corner, and fails where a port's arc in the view differs from the flat figure by more than the tolerance, where
a port or arc is missing, or where a line cannot be read.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    words = list(tokens(open(path).read()))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(words):
            raise ValueError(f"{path}: unexpected end of file")
        word = words[index]
        if expected is not None and word != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {word!r} at token {index}")
        index += 1
        return word

    def arguments():
        values = []
        take("(")
        while words[index] != ")":
            word = take()
            if word != ",":
                values.append(word.strip('"'))
        take(")")
        return values

    def body(group):
        nonlocal index
        take("{")
        while words[index] != "}":
            name = take()
            if words[index] == ":":
                take(":")
                value = take()
                take(";")
                group.attributes[name] = value.strip('"')
            elif words[index] == "(":
                values = arguments()
                if words[index] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes.setdefault(name, values)
            else:
                raise ValueError(f"{path}: unreadable statement {name!r} {words[index]!r} at token {index}")
        take("}")

    kind = take()
    if kind != "library":
        raise ValueError(f"{path}: not a Liberty library")
    library = Group(kind, arguments())
    body(library)
    if index != len(words):
        raise ValueError(f"{path}: text after the library group")
    return library


def the_cell(library, path):
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    return cells[0]


def write_wrapper(args):
    library = parse_liberty(args.liberty)
    cell = the_cell(library, args.liberty)
    types = {group.names[0]: group for group in library.children("type")}
    ports = []
    for group in cell.groups:
        if group.kind == "pin":
            ports.append((group.names[0], group.attributes.get("direction"), ""))
        elif group.kind == "bus":
            bus_type = types.get(group.attributes.get("bus_type"))
            if bus_type is None:
                raise ValueError(f"{args.liberty}: bus {group.names[0]} has no type")
            high, low = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
            ports.append((group.names[0], group.attributes.get("direction"), f"[{high}:{low}] "))
    for name, direction, _ in ports:
        if direction not in ("input", "output", "inout"):
            raise ValueError(f"{args.liberty}: port {name} has direction {direction}")
    if not ports:
        raise ValueError(f"{args.liberty}: no ports")
    name = cell.names[0]
    lines = [f"// written by scripts/check_handoff_liberty.py from {args.liberty.split('/')[-1]}",
             f"module handoff_top ({', '.join(port for port, _, _ in ports)});"]
    lines += [f"  {direction} {width}{port};" for port, direction, width in ports]
    lines.append(f"  {name} u_view ({', '.join(f'.{port}({port})' for port, _, _ in ports)});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {name} with {len(ports)} ports")


HEADER = ["side", "corner", "group", "port", "clock", "arc", "ps"]
ARCS = ("setup", "hold", "output_late", "output_early")


def read_table(path, side, corner):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path}: header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{path}:{number}: unreadable line {line!r}")
            row = dict(zip(HEADER, fields))
            if row["side"] != side or row["corner"] != corner or row["arc"] not in ARCS:
                raise ValueError(f"{path}:{number}: unexpected side, corner or arc in {line!r}")
            value = None if row["ps"] == "none" else float(row["ps"])
            rows[(row["group"], row["port"], row["arc"])] = (row["clock"], value)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def optimism(arc, flat, view):
    """How much better the view makes the port look than the flat layout does (ps)."""
    if arc == "output_early":
        return view - flat
    return flat - view


def compare(args):
    flat = read_table(args.flat, "flat", args.corner)
    view = read_table(args.view, "view", args.corner)
    failures = []
    expected_missing = set(args.not_modelled)
    if set(flat) != set(view):
        failures.append(f"the two tables list different ports or arcs: {sorted(set(flat) ^ set(view))[:4]}")

    groups = {}
    for key in sorted(flat):
        group, port, arc = key
        groups.setdefault((group, arc), []).append(key)

    report = [f"Liberty view against flat timing, corner {args.corner}: a port fails where the view is off by more "
              f"than {args.tolerance:.1f} ps or optimistic by more than {args.optimism:.1f} ps",
              "setup and hold: the requirement at the port before and after the clock edge at the tile's clock pin;",
              "output_late and output_early: clock to output; worst: the largest figure, the smallest for output_early;",
              "optimism: how much better the view makes a port look than the flat layout does",
              "",
              f"{'group':<13} {'arc':<13} {'ports':>5} {'flat worst':>10} {'view worst':>10} "
              f"{'view-flat':>16} {'optimism':>9}  status"]
    not_modelled = []
    untimed = []
    for (group, arc), keys in sorted(groups.items()):
        pairs = []
        missing = []
        for key in keys:
            clock, flat_value = flat[key]
            view_value = view.get(key, (clock, None))[1]
            if flat_value is None and view_value is None:
                missing.append(key[1])
                continue
            if view_value is None:
                if group in expected_missing:
                    not_modelled.append((group, arc, key[1], flat_value))
                    continue
                failures.append(f"{group} {key[1]} {arc}: no arc in the view, flat {flat_value:.1f} ps")
                continue
            if flat_value is None:
                failures.append(f"{group} {key[1]} {arc}: the view has {view_value:.1f} ps, no flat path")
                continue
            pairs.append((key[1], flat_value, view_value))
        if missing:
            untimed.append((group, arc, missing))
        if group in expected_missing and pairs:
            failures.append(f"{group} {arc}: the view now has arcs on {len(pairs)} ports; remove it from --not-modelled")
        if not pairs:
            if group not in expected_missing:
                failures.append(f"{group} {arc}: no port of the group is timed, flat or in the view")
            continue
        early = arc == "output_early"
        pick = min if early else max
        flat_worst = pick(value for _, value, _ in pairs)
        view_worst = pick(value for _, _, value in pairs)
        differences = [view_value - flat_value for _, flat_value, view_value in pairs]
        most = max(optimism(arc, flat_value, view_value) for _, flat_value, view_value in pairs)
        off = [pair for pair in pairs if abs(pair[2] - pair[1]) > args.tolerance
               or optimism(arc, pair[1], pair[2]) > args.optimism]
        status = "pass" if not off else f"FAIL ({len(off)} ports)"
        report.append(f"{group:<13} {arc:<13} {len(pairs):>5} {flat_worst:>10.1f} {view_worst:>10.1f} "
                      f"{min(differences):>+7.1f}..{max(differences):>+7.1f} {most:>+9.1f}  {status}")
        for port, flat_value, view_value in off:
            failures.append(f"{group} {port} {arc}: view {view_value:.1f} ps, flat {flat_value:.1f} ps, "
                            f"optimism {optimism(arc, flat_value, view_value):+.1f} ps")

    if not_modelled:
        report.append("")
        report.append("ports that the view does not relate to their clock (flat figure given)")
        for group, arc, port, value in not_modelled:
            report.append(f"  {group:<11} {port:<12} {arc:<13} flat {value:8.1f} ps, view none")
    for group in expected_missing:
        if not any(entry[0] == group for entry in not_modelled):
            failures.append(f"{group}: listed as not modelled, but no flat figure found")

    if untimed:
        report.append("")
        report.append("ports without a timed path, flat and in the view")
        for group, arc, ports in untimed:
            report.append(f"  {group:<11} {arc:<13} {' '.join(ports)}")

    report.append("")
    for failure in failures[:40]:
        report.append(f"FAIL {failure}")
    if len(failures) > 40:
        report.append(f"FAIL and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    report.append(f"liberty {args.corner}: {len(flat)} port arcs compared, {len(failures)} failures: {verdict}")
    text = "\n".join(report) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--flat", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--optimism", type=float, required=True)
    check.add_argument("--not-modelled", nargs="*", default=[])
    check.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args)
            return 0
        return compare(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
