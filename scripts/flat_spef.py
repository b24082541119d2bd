#!/usr/bin/env python3
"""Join the partitions' port nets into the tile's nets for a flat timing session.

The timer keeps a net that crosses a partition pin in two pieces, the tile's and the partition's port net read
under the instance path, and times it with the tile's piece alone. Each tile net that reaches a partition pin
is therefore written out with the partition's port net added, joined at that pin.
"""

import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Header lines, name map, and the D_NET blocks as lists of lines."""
    header = []
    names = {}
    blocks = []
    section = "header"
    block = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word == "*D_NET":
                block = [line]
                section = "net"
                continue
            if section == "net":
                block.append(line)
                if word == "*END":
                    blocks.append(block)
                    block = None
                    section = "between"
                continue
            if word == "*NAME_MAP":
                section = "names"
                header.append(line)
                continue
            if word in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            if section == "names" and re.match(r"^\*\d+\s", line):
                key, value = line.split(maxsplit=1)
                names[key] = value.strip()
            if section in ("header", "names", "ports"):
                header.append(line)
    if block is not None:
        sys.exit(f"FAIL {path}: last D_NET has no *END")
    return header, names, blocks


def settings(header):
    found = {}
    for line in header:
        parts = line.split(maxsplit=1)
        if parts and parts[0] in UNITS + ("*DESIGN",):
            found[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return found


def expand(token, names):
    """A name with its map reference replaced, split into base and the part after the last delimiter."""
    base, colon, rest = token.rpartition(":")
    if not colon:
        base, rest = token, None
    if base.startswith("*") and base in names:
        base = names[base]
    return base, rest


def sections(block):
    """The D_NET line and the lines of its CONN, CAP and RES sections."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:]:
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in parts:
            current = word
            continue
        if word == "*END":
            break
        if word.startswith("*") and not word[1:].isdigit() and word not in ("*P", "*I", "*C", "*L", "*D", "*S"):
            current = None
            continue
        if current and line.strip():
            parts[current].append(line)
    return block[0], parts


def port_nets(blocks, names, path):
    """Each port's net of the partition: {port: (net name, total cap, sections)}."""
    found = {}
    for block in blocks:
        head, parts = sections(block)
        ports = [line.split()[1] for line in parts["*CONN"] if line.split()[0] == "*P"]
        if not ports:
            continue
        if len(ports) > 1:
            sys.exit(f"FAIL {path}: net {head.split()[1]} joins the ports {' '.join(ports)}, which cannot be stitched")
        net = expand(head.split()[1], names)[0]
        found[unescape(expand(ports[0], names)[0])] = (net, float(head.split()[2]), parts)
    return found


def stitched_segment(instance, segment, channel_names, top_net, offset):
    """The port net's CONN, CAP and RES lines renamed into the tile's net."""
    net, total, parts = segment

    def rename(token):
        base, rest = expand(token, channel_names)
        if rest is None:
            return f"{instance}:{base}"
        if rest.isdigit():
            if base == net:
                return f"{top_net}:{offset + int(rest)}"
            return f"{instance}/{base}:{rest}"
        return f"{instance}/{base}:{rest}"

    connections = []
    for line in parts["*CONN"]:
        fields = line.split()
        if fields[0] == "*I":
            fields[1] = rename(fields[1])
            connections.append(" ".join(fields))
    capacitors = []
    for line in parts["*CAP"]:
        fields = line.split()
        nodes = [rename(field) for field in fields[1:-1]]
        capacitors.append((nodes, fields[-1]))
    resistors = []
    for line in parts["*RES"]:
        fields = line.split()
        resistors.append((rename(fields[1]), rename(fields[2]), fields[3]))
    return total, connections, capacitors, resistors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    tile_header, tile_names, tile_blocks = read_spef(arguments.tile)
    channel_header, channel_names, channel_blocks = read_spef(arguments.channel)
    tile_settings = settings(tile_header)
    channel_settings = settings(channel_header)
    for key in UNITS:
        if tile_settings.get(key) != channel_settings.get(key):
            sys.exit(f"FAIL {key} differs: {tile_settings.get(key)} in the tile, {channel_settings.get(key)} in the channel")
    segments = port_nets(channel_blocks, channel_names, arguments.channel)
    instances = set(arguments.instances)

    joined = {instance: set() for instance in instances}
    nets = 0
    with open(arguments.output, "w") as output:
        output.write("\n".join(tile_header) + "\n\n")
        for block in tile_blocks:
            head, parts = sections(block)
            top_net = head.split()[1]
            pins = []
            for line in parts["*CONN"]:
                fields = line.split()
                if fields[0] != "*I":
                    continue
                base, rest = expand(fields[1], tile_names)
                if unescape(base) in instances and rest is not None:
                    pins.append((unescape(base), unescape(rest)))
            if not pins:
                output.write("\n".join(block) + "\n\n")
                continue

            nets += 1
            total = float(head.split()[2])
            connections = list(parts["*CONN"])
            capacitors = [(line.split()[1:-1], line.split()[-1]) for line in parts["*CAP"]]
            resistors = [tuple(line.split()[1:4]) for line in parts["*RES"]]
            for number, (instance, port) in enumerate(pins, start=1):
                if port not in segments:
                    sys.exit(f"FAIL {instance}:{port} of tile net {expand(top_net, tile_names)[0]} has no port net in {arguments.channel}")
                extra = stitched_segment(instance, segments[port], channel_names, top_net, 1000000 * number)
                total += extra[0]
                connections += extra[1]
                capacitors += extra[2]
                resistors += extra[3]
                joined[instance].add(port)

            output.write(f"*D_NET {top_net} {total:.6g}\n*CONN\n")
            output.write("\n".join(connections) + "\n")
            output.write("*CAP\n")
            for index, (nodes, value) in enumerate(capacitors, start=1):
                output.write(f"{index} {' '.join(nodes)} {value}\n")
            output.write("*RES\n")
            for index, (first, second, value) in enumerate(resistors, start=1):
                output.write(f"{index} {first} {second} {value}\n")
            output.write("*END\n\n")

    for instance in sorted(instances):
        left = sorted(set(segments) - joined[instance])
        print(f"{instance}: {len(joined[instance])} port nets joined, {len(left)} left alone"
              + (f" ({' '.join(left[:8])}{' ...' if len(left) > 8 else ''})" if left else ""))
    print(f"{nets} tile nets reach a partition, written to {arguments.output}")
    if nets == 0:
        sys.exit("FAIL no tile net reaches a partition")


if __name__ == "__main__":
    main()
