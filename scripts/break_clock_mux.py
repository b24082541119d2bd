#!/usr/bin/env python3
"""Copy a flat netlist with the select of one clock root mux tied to its functional value or cut."""

import argparse
import re
import sys


def rewire(text, instance, pin, value):
    start = text.find(f"\\{instance} ")
    if start < 0:
        sys.exit(f"no instance {instance} in the netlist")
    end = text.index(");", start) + 2
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"no single {pin} connection on {instance}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mux", required=True, help="wrapper instance, such as u_clocks.u_seq_mux")
    parser.add_argument("--mode", choices=("functional", "cut"), required=True)
    args = parser.parse_args()

    # The wrapper's select drives the and-or cell's scan leg and, through its inverter, the functional leg.
    value = "1'b0" if args.mode == "functional" else ""
    text = open(args.netlist).read()
    text = rewire(text, f"{args.mux}.u_mux", "B2", value)
    text = rewire(text, f"{args.mux}.u_select_inv", "A", value)
    with open(args.out, "w") as out:
        out.write(text)
    state = "tied to its functional value" if args.mode == "functional" else "cut"
    print(f"select of {args.mux} {state}")


if __name__ == "__main__":
    main()
