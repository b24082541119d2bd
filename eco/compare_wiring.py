#!/usr/bin/env python3
import argparse
import collections
import sys

SECTIONS = ("SPECIALNETS", "NETS")


class DefError(Exception):
    pass


def read_nets(path):
    """Statements of the SPECIALNETS and NETS sections, by section and net name."""
    nets = {section: {} for section in SECTIONS}
    seen = {}
    current = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if current is None:
                if words and words[0] in SECTIONS and len(words) >= 2:
                    current = words[0]
                    seen[current] = int(words[1])
                continue
            if words[:2] == ["END", current]:
                if statement:
                    raise DefError(f"{path}:{number}: {current} ends inside a statement")
                if len(nets[current]) != seen[current]:
                    raise DefError(f"{path}:{number}: {current} holds {len(nets[current])} nets, "
                                   f"not the {seen[current]} of its header")
                current = None
                continue
            if not statement and not line.lstrip().startswith("- "):
                raise DefError(f"{path}:{number}: unparsed line in {current}: {line.strip()[:80]}")
            statement.extend(words)
            if statement[-1] == ";" or statement[-1].endswith(";"):
                name = statement[1]
                if name in nets[current]:
                    raise DefError(f"{path}:{number}: net {name} appears twice in {current}")
                nets[current][name] = parse_statement(statement, path, number)
                statement = []
    missing = [section for section in SECTIONS if section not in seen]
    if missing:
        raise DefError(f"{path}: no {' or '.join(missing)} section")
    if current is not None:
        raise DefError(f"{path}: {current} section not closed")
    return nets


def parse_statement(words, path, number):
    """Pins, properties and wiring of one net; the wiring as a multiset of its
    elements, each of which starts anew at NEW and holds its own coordinates."""
    words = words[2:]
    if words[-1] == ";":
        words = words[:-1]
    else:
        words[-1] = words[-1][:-1]
    pins = []
    index = 0
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.append(tuple(words[index + 1:close]))
        index = close + 1
    properties = []
    wiring = collections.Counter()
    element = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            if element:
                wiring[" ".join(element)] += 1
            element = [words[index + 1]]
            index += 2
            continue
        if element is not None and word == "NEW":
            wiring[" ".join(element)] += 1
            element = [word]
        elif element is not None and word == "+" and index + 1 < len(words) and words[index + 1] == "SHAPE":
            element.extend(words[index:index + 3])
            index += 3
            continue
        elif element is not None and word != "+":
            element.append(word)
        elif word == "+":
            if element:
                wiring[" ".join(element)] += 1
                element = None
            end = index + 1
            while end < len(words) and words[end] != "+":
                end += 1
            properties.append(" ".join(words[index + 1:end]))
            index = end
            continue
        else:
            raise DefError(f"{path}:{number}: unparsed word {word!r}")
        index += 1
    if element:
        wiring[" ".join(element)] += 1
    return {"pins": sorted(pins), "properties": sorted(properties), "wiring": wiring}


def port_chain(nets, port):
    """Nets from a port through cells with one input and one output net, such as
    input buffers and inverters, up to the first other cell."""
    nets_of_cell = collections.defaultdict(set)
    for name, net in nets.items():
        for owner, _ in net["pins"]:
            if owner not in ("PIN", "*"):
                nets_of_cell[owner].add(name)
    start = [name for name, net in nets.items() if ("PIN", port) in net["pins"]]
    if len(start) != 1:
        raise DefError(f"port {port} is on {len(start)} nets")
    chain = []
    queue = list(start)
    while queue:
        name = queue.pop(0)
        if name in chain:
            continue
        chain.append(name)
        for owner, _ in nets[name]["pins"]:
            if owner in ("PIN", "*") or len(nets_of_cell[owner]) != 2:
                continue
            queue.extend(sorted(nets_of_cell[owner] - {name}))
    return chain


def difference(before, after):
    """What differs between two statements of a net, or None."""
    if after is None:
        return "missing"
    faults = []
    if before["pins"] != after["pins"]:
        faults.append("pins")
    if before["properties"] != after["properties"]:
        faults.append("properties")
    if before["wiring"] != after["wiring"]:
        lost = sum((before["wiring"] - after["wiring"]).values())
        added = sum((after["wiring"] - before["wiring"]).values())
        faults.append(f"wiring ({lost} elements lost, {added} new)")
    return ", ".join(faults) or None


def main():
    parser = argparse.ArgumentParser(
        description="Compares the wiring of every net that an ECO did not change between two DEFs; fails on any "
        "difference, and on any change to a clock net or a watched port's nets.")
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the ECO'd layout")
    parser.add_argument("--changed", required=True, help="nets that the ECO routed or removed ('route NAME', 'removed NAME')")
    parser.add_argument("--port", action="append", default=[], help="port whose nets up to the first register are watched")
    args = parser.parse_args()

    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
        changed = {}
        with open(args.changed) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 2 or words[0] not in ("route", "removed"):
                    raise DefError(f"{args.changed}:{number}: unparsed line: {line.strip()}")
                changed[words[1]] = words[0]
        watched = {}
        for port in args.port:
            for name in port_chain(before["NETS"], port):
                watched[name] = port
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    if not changed:
        print(f"FAIL no changed nets in {args.changed}")
        sys.exit(1)

    clocks = {name for name, net in before["NETS"].items() if "USE CLOCK" in net["properties"]}
    counts = collections.OrderedDict((kind, [0, 0]) for kind in ("supply", "clock", "watched", "other"))
    failed = False
    for section in SECTIONS:
        for name, net in before[section].items():
            if section == "SPECIALNETS":
                kind = "supply"
            elif name in clocks:
                kind = "clock"
            elif name in watched:
                kind = "watched"
            else:
                kind = "other"
            if name in changed and kind == "other":
                continue
            counts[kind][0] += 1
            if name in changed:
                print(f"FAIL {kind} net {name} is among the changed nets")
                failed = True
                continue
            fault = difference(net, after[section].get(name))
            if fault:
                print(f"FAIL {kind} net {name}: {fault}")
                failed = True
            else:
                counts[kind][1] += 1
        for name in sorted(set(after[section]) - set(before[section])):
            if name not in changed:
                print(f"FAIL net {name} is new in {section} but not among the changed nets")
                failed = True
    for name in sorted(changed):
        if changed[name] == "route" and name not in after["NETS"]:
            print(f"FAIL changed net {name} is not in {args.after}")
            failed = True

    print(f"{'nets':<8} {'compared':>9} {'identical':>10}")
    for kind, (compared, identical) in counts.items():
        print(f"{kind:<8} {compared:>9} {identical:>10}")
    print(f"changed  {len(changed):>9}")
    for port in args.port:
        names = [name for name, owner in watched.items() if owner == port]
        print(f"port {port}: {' '.join(names)}")
    if counts["clock"][0] == 0 or counts["other"][0] == 0:
        print("FAIL no clock or no other nets compared")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS every net outside the changed list, every clock net and every watched net has the same pins and wiring")


if __name__ == "__main__":
    main()
