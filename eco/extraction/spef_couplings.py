#!/usr/bin/env python3
import argparse
import collections


def parse_net(lines):
    driver = None
    pins = set()
    edges = []
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
            continue
        if section == "*CONN" and words[0] in ("*I", "*P"):
            pins.add(words[1])
            if (words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I"):
                driver = words[1]
        elif section == "*RES" and len(words) == 4:
            edges.append((words[1], words[2], float(words[3])))
    return driver, pins, edges


def parents(driver, edges):
    neighbours = collections.defaultdict(list)
    for first, second, ohms in edges:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    upstream = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in upstream:
                upstream[other] = (node, ohms)
                order.append(other)
    return upstream


def rewrite(header, lines, mode, threshold, moved):
    net_token = header.split()[1]
    driver, pins, edges = parse_net(lines)
    if driver is None or not edges:
        return [header] + lines
    upstream = parents(driver, edges)

    def own(node):
        return node.rsplit(":", 1)[0] == net_token or node in pins

    output = [header]
    section = None
    index = 0
    for line in lines:
        words = line.split()
        if words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
            output.append(line)
            continue
        if section == "*CAP" and len(words) == 4:
            node, other, farads = words[1], words[2], float(words[3])
            mine = node if own(node) else other
            theirs = other if mine == node else node
            parent, ohms = upstream.get(mine, (None, 0.0))
            if parent is not None and ohms >= threshold and farads > 0:
                share = 0.5 if mode == "split" else 1.0
                index += 1
                output.append(f"{index} {mine} {theirs} {farads * (1 - share):g}\n")
                index += 1
                output.append(f"{index} {parent} {theirs} {farads * share:g}\n")
                moved[0] += farads * share
                continue
        if section == "*CAP" and len(words) in (3, 4):
            index += 1
            output.append(f"{index} " + " ".join(words[1:]) + "\n")
            continue
        output.append(line)
    return output


def main():
    parser = argparse.ArgumentParser(description="move the coupling capacitance on the far node of each long "
                                                 "resistor towards its near node")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["split", "near"], default="split")
    parser.add_argument("--threshold", type=float, default=100.0, help="least resistor (ohm) to act on")
    arguments = parser.parse_args()

    moved = [0.0]
    with open(arguments.spef) as spef, open(arguments.out, "w") as out:
        header = None
        block = []
        for line in spef:
            if line.startswith("*D_NET"):
                header = line
                block = []
                continue
            if header is not None:
                block.append(line)
                if line.startswith("*END"):
                    out.writelines(rewrite(header, block, arguments.mode, arguments.threshold, moved))
                    header = None
                continue
            out.write(line)
    print(f"moved {moved[0] * 1000:.3f} fF of coupling")


if __name__ == "__main__":
    main()
