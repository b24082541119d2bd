#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys


def read_spef(path, wanted):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
                continue
            if words[0] == "*D_NET":
                section = "net"
                name = names.get(words[1], words[1])
                if name in wanted:
                    net = {"name": name, "total": float(words[2]) * 1000, "ground": 0.0, "coupling": 0.0, "coupled": 0,
                           "edges": [], "caps": collections.defaultdict(float), "pins": [], "driver": None}
                    nets[name] = net
                else:
                    net = None
                continue
            if net is None:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                net = None
                continue
            if section == "*CONN" and words[0] in ("*I", "*P"):
                pin = resolve(words[1], names)
                net["pins"].append(pin)
                if (words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I"):
                    net["driver"] = pin
            elif section == "*CAP" and len(words) == 3:
                node = resolve(words[1], names)
                net["caps"][node] += float(words[2]) * 1000
                net["ground"] += float(words[2]) * 1000
            elif section == "*CAP" and len(words) == 4:
                node = resolve(words[1], names)
                other = resolve(words[2], names)
                own = node if on_net(node, net) else other
                net["caps"][own] += float(words[3]) * 1000
                net["coupling"] += float(words[3]) * 1000
                net["coupled"] += 1
            elif section == "*RES" and len(words) == 4:
                net["edges"].append((resolve(words[1], names), resolve(words[2], names), float(words[3])))
    return nets


def resolve(token, names):
    if ":" in token:
        head, tail = token.rsplit(":", 1)
        return names.get(head, head).replace("\\", "") + ":" + tail
    return names.get(token, token).replace("\\", "")


def on_net(node, net):
    return node.rsplit(":", 1)[0] == net["name"] or node in net["pins"]


def elmore(net):
    neighbours = collections.defaultdict(list)
    for first, second, ohms in net["edges"]:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    root = net["driver"]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    loops = len(net["edges"]) - (len(order) - 1)
    downstream = collections.defaultdict(float)
    for node in reversed(order):
        downstream[node] += net["caps"].get(node, 0.0)
        up, _ = parent[node]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {root: 0.0}
    resistance = {root: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * downstream[node] / 1000
        resistance[node] = resistance[up] + ohms
    loads = [pin for pin in net["pins"] if pin != root]
    reached = [pin for pin in loads if pin in delay]
    if len(reached) != len(loads):
        raise SystemExit(f"net with a load not reached from its driver: {net['driver']}")
    return max(delay[pin] for pin in loads), max(resistance[pin] for pin in loads), loops


def read_def(path, wanted):
    wires = {}
    vias = {}
    cut_counts = {}
    via_cut = {}
    in_vias = in_nets = False
    net = None
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("VIAS "):
                in_vias = True
                continue
            if stripped.startswith("END VIAS"):
                in_vias = False
                continue
            if in_vias and stripped.startswith("- "):
                name = stripped.split()[1]
                rows = re.search(r"ROWCOL (\d+) (\d+)", stripped)
                layers = re.search(r"LAYERS \S+ (\S+) \S+", stripped)
                if rows and layers:
                    cut_counts[name] = int(rows.group(1)) * int(rows.group(2))
                    via_cut[name] = layers.group(1)
                else:
                    cuts = re.findall(r"RECT (V\d) ", stripped)
                    cut_counts[name] = len(cuts)
                    via_cut[name] = cuts[0]
                continue
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                net = name if name in wanted else None
                if net:
                    wires[net] = collections.defaultdict(float)
                    vias[net] = collections.defaultdict(int)
                    wires[net]["ndr"] = "NONDEFAULTRULE" in stripped
            if net is None:
                continue
            for segment in re.finditer(r"(?:ROUTED|NEW) (\w+)(?: TAPER| TAPERRULE \S+)?((?: \( [^)]*\))+)(?: (\w+))?",
                                       stripped):
                layer, points, via = segment.group(1), segment.group(2), segment.group(3)
                coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
                for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    wires[net][layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / 1000
                    x1, y1 = x2, y2
                if via and via != "RECT":
                    cut = via_cut.get(via) or "V" + re.match(r"VIA(\d)", via).group(1)
                    vias[net][cut] += cut_counts.get(via, 1)
            if stripped.endswith(";"):
                net = None
    return wires, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as listing:
        tree = [line.rstrip("\n").split("\t") for line in listing if line.strip()]
    wanted = {row[0] for row in tree}
    flow = read_spef(arguments.flow_spef, wanted)
    signoff = read_spef(arguments.signoff_spef, wanted)
    wires, vias = read_def(arguments.layout, wanted)
    layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    cuts = ["V1", "V2", "V3", "V4", "V5", "V6"]

    missing = [name for name in wanted if name not in flow or name not in signoff or name not in wires]
    if missing:
        sys.exit(f"nets missing from a SPEF or the DEF: {' '.join(sorted(missing))}")

    with open(arguments.out, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["net", "level", "fanout",
                         "r_flow", "r_signoff", "rpath_flow", "rpath_signoff",
                         "c_flow", "c_signoff", "cc_flow", "cc_signoff", "couplings_flow", "couplings_signoff",
                         "segments_flow", "segments_signoff", "elmore_flow", "elmore_signoff",
                         "dominant", "length", "ndr"] + layers + cuts)
        for name, driver, level, parent, fanout in tree:
            row = [name, level, fanout]
            figures = {}
            for side, nets in (("flow", flow), ("signoff", signoff)):
                net = nets[name]
                delay, path, loops = elmore(net)
                if loops:
                    sys.exit(f"{name}: {loops} resistor loops in the {side} SPEF")
                figures[side] = (sum(edge[2] for edge in net["edges"]), path, net["total"], net["coupling"],
                                 net["coupled"], len(net["edges"]), delay)
            for index in range(7):
                row += [round(figures["flow"][index], 4), round(figures["signoff"][index], 4)]
            lengths = {layer: wires[name].get(layer, 0.0) for layer in layers}
            dominant = max(lengths, key=lengths.get)
            row += [dominant, round(sum(lengths.values()), 3), int(wires[name]["ndr"])]
            row += [round(lengths[layer], 3) for layer in layers]
            row += [vias[name].get(cut, 0) for cut in cuts]
            writer.writerow(row)


if __name__ == "__main__":
    main()
