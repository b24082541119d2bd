#!/usr/bin/env python3
import argparse
import csv
import sys


def read_slacks(path):
    with open(path) as table:
        return {row["endpoint"]: (row["from"], float(row["slack"])) for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description="hold slack into the sequencer tree against sign-off's parasitics")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--other", nargs="+", required=True, help="LABEL=FILE")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    signoff = read_slacks(arguments.signoff)
    if not signoff:
        sys.exit("no hold path in the sign-off run")
    print(f"{len(signoff)} endpoints, worst at sign-off {min(slack for _, slack in signoff.values()):.2f} ps")
    print("run          worst    less sign-off: min / mean / max (ps)")
    others = {}
    for item in arguments.other:
        label, path = item.split("=", 1)
        others[label] = read_slacks(path)
        if set(others[label]) != set(signoff):
            sys.exit(f"{label}: endpoints differ from the sign-off run")
        shifts = [others[label][end][1] - signoff[end][1] for end in signoff]
        worst = min(slack for _, slack in others[label].values())
        print(f"{label:12} {worst:6.2f}   {min(shifts):+.2f} / {sum(shifts) / len(shifts):+.2f} / {max(shifts):+.2f}")
    print()
    print("endpoint\tfrom\tsignoff\t" + "\t".join(others))
    for end in sorted(signoff, key=lambda end: signoff[end][1])[:arguments.worst]:
        print(f"{end}\t{signoff[end][0]}\t{signoff[end][1]:.2f}\t"
              + "\t".join(f"{others[label][end][1]:.2f}" for label in others))


if __name__ == "__main__":
    main()
