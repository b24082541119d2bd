#!/usr/bin/env python3
import argparse
import csv


def read_arrivals(path):
    with open(path) as table:
        return {row["pin"]: row for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--base", required=True, help="arrivals with the flow's parasitics")
    parser.add_argument("--other", required=True, nargs="+", help="LABEL=arrivals")
    parser.add_argument("--sink", action="append", default=[])
    parser.add_argument("--field", default="arrival_late")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    runs = {"flow": read_arrivals(arguments.base)}
    for item in arguments.other:
        label, path = item.split("=", 1)
        runs[label] = read_arrivals(path)
    labels = list(runs)

    with open(arguments.nets) as listing:
        tree = {row[0]: row for row in (line.rstrip("\n").split("\t") for line in listing if line.strip())}
    with open(arguments.sinks) as listing:
        sink_net = {row[0]: row[2] for row in (line.rstrip("\n").split("\t") for line in listing if line.strip())}

    def arrival(label, pin):
        return float(runs[label][pin][arguments.field])

    root = "u_clocks.u_seq_mux.u_mux/Y"
    with open(arguments.out, "w") as out:
        for sink in arguments.sink:
            net = sink_net[sink]
            stages = []
            load = sink
            while True:
                driver = tree[net][1]
                stages.append((net, driver, load))
                if tree[net][3] == "root":
                    break
                load = driver.rsplit("/", 1)[0] + "/A"
                net = tree[net][3]
            stages.reverse()
            out.write(f"sink {sink}\n")
            out.write("\t".join(["stage", "pin"] + [f"{label}" for label in labels]
                                + [f"{label}-flow" for label in labels[1:]]) + "\n")
            previous = None
            for net, driver, load in stages:
                for kind, pin in (("cell", driver), ("wire", load)):
                    if previous is None:
                        values = [arrival(label, pin) for label in labels]
                        label_text = "root"
                    else:
                        values = [arrival(label, pin) - arrival(label, previous) for label in labels]
                        label_text = kind
                    out.write("\t".join([label_text, pin] + [f"{value:.2f}" for value in values]
                                        + [f"{value - values[0]:+.2f}" for value in values[1:]]) + "\n")
                    previous = pin
            totals = [arrival(label, sink) - arrival(label, root) for label in labels]
            out.write("\t".join(["below root", sink] + [f"{value:.2f}" for value in totals]
                                + [f"{value - totals[0]:+.2f}" for value in totals[1:]]) + "\n")
            totals = [arrival(label, sink) for label in labels]
            out.write("\t".join(["from clk_smp", sink] + [f"{value:.2f}" for value in totals]
                                + [f"{value - totals[0]:+.2f}" for value in totals[1:]]) + "\n\n")

        out.write("sinks\t" + "\t".join(f"{label}-flow min/mean/max" for label in labels[1:]) + "\n")
        for scope, reference in (("from clk_smp", None), ("below root", root)):
            cells = []
            for label in labels[1:]:
                shifts = []
                for sink in sink_net:
                    shift = arrival(label, sink) - arrival("flow", sink)
                    if reference:
                        shift -= arrival(label, reference) - arrival("flow", reference)
                    shifts.append(shift)
                cells.append(f"{min(shifts):+.2f} / {sum(shifts) / len(shifts):+.2f} / {max(shifts):+.2f}")
            out.write(f"{scope} ({len(sink_net)})\t" + "\t".join(cells) + "\n")


if __name__ == "__main__":
    main()
