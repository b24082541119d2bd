#!/usr/bin/env python3
import argparse
import re
import sys


def read_sections(path):
    """Lines of a DEF, and the statements of its COMPONENTS and NETS sections by name."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    current = None
    statement = None
    for number, line in enumerate(lines):
        head = line.split(None, 1)[0] if line.strip() else ""
        if current is None and head in ("COMPONENTS", "NETS"):
            current = head
            sections[current] = {"start": number, "order": [], "statements": {}}
            continue
        if current is None:
            continue
        if head == "END" and line.split()[1:2] == [current]:
            if statement is not None:
                raise SystemExit(f"{path}:{number + 1}: {current} ends inside a statement")
            sections[current]["end"] = number
            current = None
            continue
        if statement is None:
            if not line.lstrip().startswith("- "):
                raise SystemExit(f"{path}:{number + 1}: unparsed line in {current}: {line[:80]}")
            statement = {"name": line.split()[1], "first": number, "lines": []}
        statement["lines"].append(line)
        if line.rstrip().endswith(";"):
            name = statement["name"]
            if name in sections[current]["statements"]:
                raise SystemExit(f"{path}:{number + 1}: {name} appears twice in {current}")
            statement["last"] = number
            sections[current]["statements"][name] = statement
            sections[current]["order"].append(name)
            statement = None
    for name in ("COMPONENTS", "NETS"):
        if name not in sections or "end" not in sections[name]:
            raise SystemExit(f"{path}: no complete {name} section")
    return lines, sections


def pins(statement):
    """Pins of a net statement, as a set of (owner, pin) pairs."""
    text = " ".join(statement["lines"])
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def component(statement):
    """A component statement without its line breaks."""
    return " ".join(" ".join(statement["lines"]).split())


def main():
    parser = argparse.ArgumentParser(
        description="Puts the wiring of the changed nets from the scratch route into the patched DEF and keeps "
        "every other line of it. The scratch route must have the same cells at the same places, and each changed "
        "net the same pins.")
    parser.add_argument("--patched", required=True, help="DEF after the edits and placement")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="list of the nets routed (lines 'route NAME')")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed_nets = []
    with open(args.nets) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("route", "removed"):
                raise SystemExit(f"{args.nets}:{number}: unparsed line: {line.strip()}")
            if words[0] == "route":
                routed_nets.append(words[1])

    lines, patched = read_sections(args.patched)
    _, routed = read_sections(args.routed)

    # same cells at the same places
    faults = []
    patched_cells = patched["COMPONENTS"]["statements"]
    routed_cells = routed["COMPONENTS"]["statements"]
    for name in sorted(set(patched_cells) ^ set(routed_cells)):
        faults.append(f"cell {name} is in only one of the two DEFs")
    for name in sorted(set(patched_cells) & set(routed_cells)):
        if component(patched_cells[name]) != component(routed_cells[name]):
            faults.append(f"cell {name} differs in the scratch route")

    # changed nets: same pins, and wired in the scratch route
    replace = {}
    for name in routed_nets:
        # DEF escapes bus brackets in names
        key = name if name in patched["NETS"]["statements"] else re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        old = patched["NETS"]["statements"].get(key)
        new = routed["NETS"]["statements"].get(key)
        if old is None or new is None:
            faults.append(f"net {name} is missing from the {'patched' if old is None else 'routed'} DEF")
            continue
        if pins(old) != pins(new):
            faults.append(f"net {name} has other pins in the scratch route")
        if any(" + ROUTED " in line or line.lstrip().startswith("+ ROUTED ") for line in old["lines"]):
            faults.append(f"net {name} still has wiring in the patched DEF")
        if not any("+ ROUTED " in line for line in new["lines"]) and len(pins(new)) > 1:
            faults.append(f"net {name} has no wiring in the scratch route")
        replace[old["first"]] = old
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)

    output = []
    number = 0
    while number < len(lines):
        if number in replace:
            old = replace[number]
            output.extend(routed["NETS"]["statements"][old["name"]]["lines"])
            number = old["last"] + 1
            continue
        output.append(lines[number])
        number += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"spliced the wiring of {len(replace)} nets into {args.out}")


if __name__ == "__main__":
    main()
