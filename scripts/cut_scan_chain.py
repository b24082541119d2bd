#!/usr/bin/env python3
"""Copy a flat netlist with the scan input of one flop in the middle of a chain tied low."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # walk back from the scan output through buffers and inverters
    net = f"scan_out[{args.chain}]"
    flops = []
    while net in driver:
        cell, pins, _ = instances[driver[net]]
        if cell.startswith("SDFH"):
            flops.append(driver[net])
            net = pins["SI"]
        elif "A" in pins and len(pins) == 2:
            net = pins["A"]
        else:
            sys.exit(f"chain {args.chain} runs into {cell} {driver[net]}, which is not a buffer or scan flop")
    if net != f"scan_in[{args.chain}]":
        sys.exit(f"chain {args.chain} starts at {net}, not at scan_in[{args.chain}]")
    if len(flops) < 3:
        sys.exit(f"chain {args.chain} has {len(flops)} flops, too few to cut in the middle")

    flops.reverse()
    position = len(flops) // 2
    name = flops[position]
    _, pins, match = instances[name]
    statement = match.group(0)
    cut, count = re.subn(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", ".SI(1'b0)", statement)
    if count != 1:
        sys.exit(f"no single SI connection found on {name}")
    with open(args.out, "w") as out:
        out.write(text[:match.start()] + cut + text[match.end():])
    print(f"chain {args.chain} cut at flop {position + 1} of {len(flops)}, {name.lstrip(chr(92))}, scan input tied low")


if __name__ == "__main__":
    main()
