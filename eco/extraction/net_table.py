#!/usr/bin/env python3
import argparse
import csv


def read_arrivals(path):
    with open(path) as table:
        return {row["pin"]: row for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description="per tree net: extraction figures and the delay that each "
                                                 "extraction gives its wire and the cells it drives")
    parser.add_argument("--nets", required=True, help="net figures from compare_nets.py")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--split", required=True)
    parser.add_argument("--field", default="arrival_late")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    runs = {label: read_arrivals(path) for label, path in
            (("flow", arguments.flow), ("signoff", arguments.signoff), ("split", arguments.split))}
    by_net = {}
    for pin, row in runs["flow"].items():
        by_net.setdefault(row["net"], []).append(pin)

    def value(label, pin):
        return float(runs[label][pin][arguments.field])

    with open(arguments.nets) as table, open(arguments.out, "w", newline="") as out:
        writer = csv.writer(out, delimiter="\t", lineterminator="\n")
        writer.writerow(["net", "level", "fanout", "dominant", "length", "vias", "r_flow", "r_signoff", "c_flow",
                         "c_signoff", "cc_flow", "cc_signoff", "elmore_flow", "elmore_signoff",
                         "wire_flow", "wire_signoff", "wire_split", "next_cell_shift"])
        for row in csv.DictReader(table, delimiter="\t"):
            pins = by_net[row["net"]]
            driver = next(pin for pin in pins if pin.endswith("/Y"))
            loads = [pin for pin in pins if pin != driver]
            wires = {label: {load: value(label, load) - value(label, driver) for load in loads} for label in runs}
            worst = max(loads, key=lambda load: wires["signoff"][load] - wires["flow"][load]) if loads else None
            next_shift = 0.0
            if worst and worst.endswith("/A"):
                output = worst[:-2] + "/Y"
                next_shift = ((value("signoff", output) - value("signoff", worst))
                              - (value("flow", output) - value("flow", worst)))
            vias = sum(int(row[cut]) for cut in ("V1", "V2", "V3", "V4", "V5", "V6"))
            writer.writerow([row["net"], row["level"], row["fanout"], row["dominant"], row["length"], vias,
                             f"{float(row['r_flow']):.0f}", f"{float(row['r_signoff']):.0f}",
                             row["c_flow"], row["c_signoff"], row["cc_flow"], row["cc_signoff"],
                             f"{float(row['elmore_flow']):.2f}", f"{float(row['elmore_signoff']):.2f}"]
                            + ([f"{wires[label][worst]:.2f}" for label in ("flow", "signoff", "split")]
                               if worst else ["", "", ""])
                            + [f"{next_shift:+.2f}"])


if __name__ == "__main__":
    main()
