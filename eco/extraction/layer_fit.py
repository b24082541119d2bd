#!/usr/bin/env python3
import argparse
import sys

import numpy

from compare_nets import read_def, read_spef

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def main():
    parser = argparse.ArgumentParser(description="capacitance and resistance a micron of each layer, fitted "
                                                 "over the routed nets of each SPEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="LABEL=FILE")
    parser.add_argument("--ndr", choices=["all", "only", "none"], default="all")
    arguments = parser.parse_args()

    everything = _AllNets()
    wires, vias = read_def(arguments.layout, everything)
    names = sorted(name for name in wires if sum(wires[name].get(layer, 0.0) for layer in LAYERS) > 1.0)
    if arguments.ndr != "all":
        names = [name for name in names if bool(wires[name]["ndr"]) == (arguments.ndr == "only")]
    scope = {"all": "", "only": ", non-default rule only", "none": ", default rule only"}[arguments.ndr]
    print(f"{len(names)} nets over 1 um of wire{scope}")
    lengths = numpy.array([[wires[name].get(layer, 0.0) for layer in LAYERS] for name in names])
    print("fF/um " + " ".join(f"{layer:>7}" for layer in LAYERS) + "   pins    cc share   fit rms")
    for item in arguments.spef:
        label, path = item.split("=", 1)
        nets = read_spef(path, set(names))
        kept = [index for index, name in enumerate(names) if name in nets]
        if len(kept) < len(names) * 0.99:
            sys.exit(f"{label}: only {len(kept)} of {len(names)} nets found")
        pins = numpy.array([len(nets[names[index]]["pins"]) for index in kept], dtype=float)
        matrix = numpy.column_stack([lengths[kept], pins])
        total = numpy.array([nets[names[index]]["total"] for index in kept])
        coupling = numpy.array([nets[names[index]]["coupling"] for index in kept])
        solution, *_ = numpy.linalg.lstsq(matrix, total, rcond=None)
        rms = numpy.sqrt(numpy.mean((matrix @ solution - total) ** 2))
        print(f"{label:6}" + " ".join(f"{value:7.4f}" for value in solution[:-1])
              + f"  {solution[-1]:6.4f}   {coupling.sum() / total.sum():6.3f}   {rms:6.3f} fF")


class _AllNets:
    def __contains__(self, name):
        return True


if __name__ == "__main__":
    main()
