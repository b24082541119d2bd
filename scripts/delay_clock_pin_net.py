#!/usr/bin/env python3
"""Copy a SPEF with a series resistor and a capacitor put before every load of the net on one input port.

Each load pin is moved to a new node at the far end of the added resistor, and the capacitor is placed on the
pin, so that the wire delay to it grows by about their product.
"""

import argparse
import re
import sys

SCALES = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6, "FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}


def fail(text):
    sys.exit(f"FAIL {text}")


def unit(lines, keyword):
    for line in lines:
        fields = line.split()
        if fields[:1] == [keyword]:
            if len(fields) != 3 or fields[2].upper() not in SCALES:
                fail(f"unit line not understood: {line}")
            return float(fields[1]) * SCALES[fields[2].upper()]
        if line.startswith("*D_NET"):
            break
    fail(f"no {keyword} in the SPEF header")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--resistance", type=float, required=True, help="ohm added before each load")
    parser.add_argument("--capacitance", type=float, required=True, help="fF added at each load")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.spef).read().split("\n")
    resistance = arguments.resistance / unit(lines, "*R_UNIT")
    capacitance = arguments.capacitance * 1e-15 / unit(lines, "*C_UNIT")

    # the port's name as the D_NET blocks may write it: plain, or by the name map's index of a net of that name
    references = {arguments.port}
    for line in lines:
        mapped = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if mapped and mapped.group(2).replace("\\", "") == arguments.port:
            references.add(mapped.group(1))
        if line.startswith("*D_NET"):
            break
    reference = " or ".join(sorted(references))

    # the net whose connections hold the port as an input
    block = None
    for index, line in enumerate(lines):
        if not line.startswith("*D_NET "):
            continue
        finish = next((number for number in range(index, len(lines)) if lines[number].startswith("*END")), None)
        if finish is None:
            fail(f"the D_NET at line {index + 1} has no *END")
        if any(lines[number].split()[:1] == ["*P"] and lines[number].split()[1:3] in ([name, "I"] for name in references)
               for number in range(index, finish)):
            if block is not None:
                fail(f"port {arguments.port} is on more than one D_NET")
            block = (index, finish)
    if block is None:
        fail(f"no D_NET holds port {arguments.port} ({reference}) as an input in {arguments.spef}")
    first, last = block
    net = lines[first].split()[1]

    # loads, and the node numbers already in use
    loads = [lines[number].split()[1] for number in range(first, last) if lines[number].split()[:1] == ["*I"]
             and lines[number].split()[2] == "I"]
    if not loads:
        fail(f"net {net} of port {arguments.port} has no load pin")
    nodes = [int(node) for node in re.findall(re.escape(net) + r":(\d+)\b", "\n".join(lines[first:last]))]
    free = max(nodes, default=0) + 1
    moved = {load: f"{net}:{free + offset}" for offset, load in enumerate(loads)}

    # each load's wire ends at its new node, and the added parts join the node to the pin
    section = None
    count = {"*CAP": 0, "*RES": 0}
    added = {"*CAP": False, "*RES": False}
    for number in range(first + 1, last + 1):
        fields = lines[number].split()
        word = fields[0] if fields else ""
        if word in ("*CONN", "*CAP", "*RES", "*END"):
            if section == "*CAP":
                lines[number] = "\n".join(f"{count['*CAP'] + step + 1} {load} {capacitance:g}"
                                          for step, load in enumerate(loads)) + "\n" + lines[number]
                added["*CAP"] = True
            elif section == "*RES":
                lines[number] = "\n".join(f"{count['*RES'] + step + 1} {moved[load]} {load} {resistance:g}"
                                          for step, load in enumerate(loads)) + "\n" + lines[number]
                added["*RES"] = True
            section = word
            continue
        if section in count and word.isdigit():
            count[section] = max(count[section], int(word))
            lines[number] = " ".join([fields[0]] + [moved.get(field, field) for field in fields[1:]])
    if not all(added.values()):
        fail(f"the D_NET of {net} has no CAP or no RES section")

    # the net's total capacitance
    header = lines[first].split()
    header[2] = f"{float(header[2]) + capacitance * len(loads):g}"
    lines[first] = " ".join(header)

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines))
    print(f"{arguments.port}: net {net}, {len(loads)} loads, each behind {arguments.resistance:g} ohm "
          f"with {arguments.capacitance:g} fF")


if __name__ == "__main__":
    main()
