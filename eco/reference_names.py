#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def kept_rows(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 3 or fields[1] != "kept":
            continue
        rows[fields[0]] = fields[2]
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Give a synthesized netlist the register instance names of a routed database, so that the "
                    "routed netlist and this reference name every register alike.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register table of --netlist")
    parser.add_argument("--routed-registers", required=True,
                        help="register table of the synthesis from which the routed database was laid out")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-registers", required=True)
    args = parser.parse_args()

    own = kept_rows(args.registers)
    routed = kept_rows(args.routed_registers)
    renames = {instance: routed[source] for source, instance in own.items()
               if source in routed and routed[source] != instance}
    missing = sorted(set(own) - set(routed))
    if missing:
        sys.exit(f"FAIL registers missing in the routed table: {missing[:10]}")

    # instances are escaped identifiers, each ended by a space
    text = pathlib.Path(args.netlist).read_text()
    counts = {}

    def rename(match):
        name = match.group(1)
        if name in renames:
            counts[name] = counts.get(name, 0) + 1
            return "\\" + renames[name] + " "
        return match.group(0)

    text = re.sub(r"\\(\S+) ", rename, text)
    wrong = sorted(name for name in renames if counts.get(name) != 1)
    if wrong:
        sys.exit(f"FAIL {len(wrong)} registers not found exactly once as instances: {wrong[:10]}")
    pathlib.Path(args.out_netlist).write_text(text)

    lines = []
    for line in pathlib.Path(args.registers).read_text().splitlines():
        fields = line.split("\t")
        if not line.startswith("#") and len(fields) >= 3 and fields[2] in renames:
            fields[2] = renames[fields[2]]
        lines.append("\t".join(fields))
    pathlib.Path(args.out_registers).write_text("\n".join(lines) + "\n")
    print(f"reference names: {len(renames)} registers renamed to the routed names")


if __name__ == "__main__":
    main()
