#!/usr/bin/env python3
"""Copy a routed netlist and its SPEF with one register's clock pin moved onto another register's clock net.

The pin keeps its old wire as an open stub, and joins the new net at the other register's clock pin.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def fail(text):
    sys.exit(f"FAIL {text}")


def register_name(instance):
    return instance.lstrip("\\").split("$")[0]


def find_instance(netlist, register):
    found = [match for match in INSTANCE.finditer(netlist) if register_name(match.group(2)) == register]
    if len(found) != 1:
        fail(f"{len(found)} instances of register {register} in the netlist, one expected")
    return found[0]


def clock_net(match, pin):
    nets = re.findall(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", match.group(3))
    if len(nets) != 1:
        fail(f"{match.group(2)} has {len(nets)} connections of pin {pin}")
    return nets[0].strip()


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--register", required=True, help="register whose clock pin is moved")
    parser.add_argument("--onto", required=True, help="register whose clock net receives it")
    parser.add_argument("--pin", default="CLK")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-spef", required=True)
    arguments = parser.parse_args()

    # netlist
    netlist = open(arguments.netlist).read()
    moved = find_instance(netlist, arguments.register)
    onto = find_instance(netlist, arguments.onto)
    old_net = clock_net(moved, arguments.pin)
    new_net = clock_net(onto, arguments.pin)
    if old_net == new_net:
        fail(f"{arguments.register} already shares the clock net {new_net} with {arguments.onto}")
    body = moved.group(3)
    pin_pattern = re.compile(r"(\." + arguments.pin + r"\s*\(\s*)" + re.escape(old_net) + r"(\s*\))")
    body = pin_pattern.sub(lambda match: match.group(1) + new_net + (" " if new_net.startswith("\\") else "") + match.group(2), body)
    start, end = moved.span(3)
    with open(arguments.out_netlist, "w") as output:
        output.write(netlist[:start] + body + netlist[end:])

    # name map
    lines = open(arguments.spef).read().split("\n")
    names = {}
    for line in lines:
        mapped = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if mapped:
            names[mapped.group(2).replace("\\", "")] = mapped.group(1)
        if line.startswith("*D_NET"):
            break

    def reference(name):
        plain = name.lstrip("\\").rstrip()
        return names.get(plain, spef_name(plain))

    moved_pin = f"{reference(moved.group(2))}:{arguments.pin}"
    onto_pin = f"{reference(onto.group(2))}:{arguments.pin}"
    old_reference = reference(old_net)
    new_reference = reference(new_net)

    # nets of the two pins
    blocks = {}
    for index, line in enumerate(lines):
        if line.startswith("*D_NET "):
            net = line.split()[1]
            if net in (old_reference, new_reference):
                finish = next(number for number in range(index, len(lines)) if lines[number].startswith("*END"))
                blocks[net] = (index, finish)
    for net, name in ((old_reference, old_net), (new_reference, new_net)):
        if net not in blocks:
            fail(f"no D_NET of {name} ({net}) in {arguments.spef}")

    # old net, the pin left as a node of its stub
    first, last = blocks[old_reference]
    nodes = [int(node) for node in re.findall(re.escape(old_reference) + r":(\d+)\b", "\n".join(lines[first:last]))]
    stub = f"{old_reference}:{max(nodes, default=0) + 1}"
    connection = None
    for index in range(first, last):
        fields = lines[index].split()
        if fields[:2] == ["*I", moved_pin]:
            connection = lines[index]
            lines[index] = None
        elif moved_pin in fields:
            lines[index] = " ".join(stub if field == moved_pin else field for field in fields)
    if connection is None:
        fail(f"{moved_pin} is not a pin of {old_net} in {arguments.spef}")

    # new net, joined at the other register's pin
    first, last = blocks[new_reference]
    section = None
    inserted = {"*CONN": False, "*CAP": False, "*RES": False}
    count = {"*CAP": 0, "*RES": 0}
    for index in range(first, last + 1):
        word = lines[index].split()[0] if lines[index] and lines[index].strip() else ""
        if word in inserted or word == "*END":
            if section == "*CAP":
                lines[index] = f"{count['*CAP'] + 1} {moved_pin} 0\n" + lines[index]
                inserted["*CAP"] = True
            elif section == "*RES":
                lines[index] = f"{count['*RES'] + 1} {onto_pin} {moved_pin} 0.1\n" + lines[index]
                inserted["*RES"] = True
            section = word
            continue
        if section == "*CONN" and lines[index].split()[:2] == ["*I", onto_pin]:
            lines[index] += "\n" + connection
            inserted["*CONN"] = True
        if section in count and word.isdigit():
            count[section] = max(count[section], int(word))
    if not all(inserted.values()):
        fail(f"the D_NET of {new_net} has no pin {onto_pin} or no CAP or RES section")

    with open(arguments.out_spef, "w") as output:
        output.write("\n".join(line for line in lines if line is not None))
    print(f"{arguments.register}: pin {arguments.pin} moved from {old_net} to {new_net}, the clock net of {arguments.onto}")


if __name__ == "__main__":
    main()
