#!/usr/bin/env python3
"""Trace the clock pin of every scan flop back to a port in shift mode, and write the root mux checks that the
scan flush simulates."""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

# shift mode at the ports
SHIFT_CONSTANTS = {"scan_mode": 1, "scan_en": 1}

# root muxes of each level, and which of them take a divided clock
ROOTS = {
    "awg_channel": {"u_clocks.u_smp_mux": False, "u_clocks.u_seq_mux": True, "u_clocks.u_dac_mux": True},
    "gittern_tile": {"u_clocks.u_smp_mux": False, "u_clocks.u_hclk_mux": False, "u_clocks.u_seq_mux": True},
}
PARTITIONS = [f"u_channel_{index}" for index in range(4)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(part.strip()) for part in text[1:-1].split(",")]
    return [plain(text)]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        for direction, msb, lsb, port in DECLARATION.findall(body):
            names = [port] if not msb else [f"{port}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
            self.widths[port] = names
            (self.inputs if direction == "input" else self.outputs).update(names)
        self.instances = {}
        self.drivers = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            self.instances[plain(name)] = (cell, {pin: net for pin, net in CONNECTION.findall(connections)})

    def index(self, children):
        for name, (cell, pins) in self.instances.items():
            child = children.get(cell)
            for pin, net in pins.items():
                if child is None:
                    if pin in CELL_OUTPUTS:
                        for bit in bits(net):
                            self.drivers[bit] = (name, pin)
                    continue
                if pin not in child.widths or not any(bit in child.outputs for bit in child.widths[pin]):
                    continue
                for port_bit, bit in zip(child.widths[pin], bits(net)):
                    self.drivers[bit] = (name, port_bit)

    def pin(self, instance, pin):
        return plain(self.instances[instance][1].get(pin, "").strip())


def constant(module, net, depth=0):
    if net in ("1'b1", "1'h1"):
        return 1
    if net in ("1'b0", "1'h0"):
        return 0
    if net in module.inputs:
        return SHIFT_CONSTANTS.get(net)
    if net not in module.drivers or depth > 64:
        return None
    instance, _ = module.drivers[net]
    cell = module.instances[instance][0]
    if cell.startswith("TIEHI"):
        return 1
    if cell.startswith("TIELO"):
        return 0
    if cell.startswith(("BUF", "HB")):
        return constant(module, module.pin(instance, "A"), depth + 1)
    if cell.startswith(("INV", "CKINV")):
        value = constant(module, module.pin(instance, "A"), depth + 1)
        return None if value is None else 1 - value
    return None


def mux_select(module, instance):
    return constant(module, module.pin(instance, "A2")), constant(module, module.pin(instance, "B2"))


def level_text(value):
    return "x" if value is None else str(value)


def trace(module, net, children):
    """Walk back from a clock pin; returns (end, roots, gates, inversions, problem)."""
    roots = []
    gates = 0
    inversions = 0
    for _ in range(10000):
        if net in module.inputs:
            return net, roots, gates, inversions, None
        if net not in module.drivers:
            return net, roots, gates, inversions, f"net {net} has no driver"
        instance, pin = module.drivers[net]
        cell = module.instances[instance][0]
        if cell in children:
            return net, roots, gates, inversions, f"driven by partition output {instance}/{pin}"
        if cell.startswith("AO22") and instance.endswith(".u_mux"):
            root = instance[: -len(".u_mux")]
            select = mux_select(module, instance)
            if select == (0, 1):
                roots.append(root)
                net = module.pin(instance, "B1")
            elif select == (1, 0):
                roots.append(root)
                return net, roots, gates, inversions, f"root mux {root} selects its functional input"
            else:
                return net, roots, gates, inversions, f"root mux {root} select is not constant in shift"
        elif cell.startswith("ICG"):
            if constant(module, module.pin(instance, "SE")) != 1:
                return net, roots, gates, inversions, f"clock gate {instance} is not opened by its test enable"
            gates += 1
            net = module.pin(instance, "CLK")
        elif cell.startswith(("BUF", "HB")):
            net = module.pin(instance, "A")
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = module.pin(instance, "A")
        else:
            return net, roots, gates, inversions, f"driven by {cell} {instance}"
    return net, roots, gates, inversions, "no port within 10000 cells"


def flops(module, pattern):
    return sorted(name for name, (cell, _) in module.instances.items() if re.match(pattern, cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("channel", "tile"), required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the design in the testbench")
    parser.add_argument("--checks", required=True, help="generated root mux checks for the simulation")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        for name, _, body in MODULE.findall(open(path).read()):
            modules[name] = Module(name, body)
    top_name = "awg_channel" if args.level == "channel" else "gittern_tile"
    for name in (top_name, "awg_channel"):
        if name not in modules:
            sys.exit(f"scan_clock_paths: no module {name} in {' '.join(args.netlist)}")
    channel = modules["awg_channel"]
    channel.index({})
    top = modules[top_name]
    children = {} if args.level == "channel" else {"awg_channel": channel}
    if args.level == "tile":
        top.index(children)
        missing = [name for name in PARTITIONS if top.instances.get(name, ("",))[0] != "awg_channel"]
        if missing:
            sys.exit(f"scan_clock_paths: no partition {' '.join(missing)} in the tile netlist")
    failures = []
    top_label = "top" if args.level == "tile" else "channel"

    # root muxes by instance name, at every level and partition
    scopes = [("", top)] if args.level == "channel" else [("", top)] + [(f"{name}.", channel) for name in PARTITIONS]
    muxes = []
    print("root mux                              divided  select (A2 B2)  test input from")
    for prefix, module in scopes:
        found = {name[: -len(".u_mux")] for name, (cell, _) in module.instances.items()
                 if name.endswith("_mux.u_mux") and cell.startswith("AO22")}
        expected = ROOTS[module.name]
        if found != set(expected):
            failures.append(f"{prefix or 'top '}root muxes {sorted(found)} differ from {sorted(expected)}")
        for root in sorted(found & set(expected)):
            select = mux_select(module, f"{root}.u_mux")
            end, _, _, inversions, problem = trace(module, module.pin(f"{root}.u_mux", "B1"), {})
            source = end if problem is None and inversions == 0 else f"{end} ({problem or 'inverted'})"
            levels = " ".join(level_text(value) for value in select)
            print(f"{prefix + root:36s}  {'yes' if expected[root] else 'no':7s}  {levels:>12s}    {source}")
            if select != (0, 1):
                failures.append(f"root mux {prefix}{root} does not select scan_clk in shift, A2 B2 at {levels}")
            if end != "scan_clk" or problem or inversions:
                failures.append(f"root mux {prefix}{root} test input comes from {source}, not scan_clk")
            muxes.append((prefix + root, f"{args.scope}.{prefix}\\{root}.u_mux "))

    # the partitions' shift pins at the tile
    if args.level == "tile":
        for name in PARTITIONS:
            end, _, _, inversions, problem = trace(top, top.pin(name, "scan_clk"), children)
            if end != "scan_clk" or problem or inversions:
                reason = problem or ("inverted" if inversions else "not the scan_clk port")
                failures.append(f"{name}/scan_clk comes from {end} ({reason})")
            for pin in SHIFT_CONSTANTS:
                if constant(top, top.pin(name, pin)) != 1:
                    failures.append(f"{name}/{pin} is not 1 in shift")

    # every scan flop's clock pin, grouped by the roots and gates it passes
    groups = collections.Counter()
    scanned = 0
    unreached = 0
    for prefix, module in scopes:
        for flop in flops(module, r"SDFH"):
            scanned += 1
            end, roots, gates, inversions, problem = trace(module, module.pin(flop, "CLK"), children)
            if prefix and problem is None:
                partition = prefix[:-1]
                end, top_roots, top_gates, top_inversions, problem = trace(top, top.pin(partition, end), children)
                roots += [f"top {root}" for root in top_roots]
                gates += top_gates
                inversions += top_inversions
            if problem is None and end != "scan_clk":
                problem = f"reached from port {end}, not scan_clk"
            if problem is None and inversions % 2:
                problem = "reached through an odd number of inversions"
            if problem is None and not roots:
                problem = "reached from scan_clk through no root mux"
            key = (prefix[:-1] or top_label, " > ".join(roots) or "-", "gated" if gates else "ungated",
                   problem or "scan_clk")
            groups[key] += 1
            if problem:
                unreached += 1
                if unreached <= 5:
                    failures.append(f"scan flop {prefix}{flop}: {problem}")

    if scanned == 0:
        failures.append("no scan flops in the netlist")

    print()
    print("scan flops  partition    gate     root muxes                          clock from")
    for (partition, roots, gated, source), count in sorted(groups.items()):
        print(f"{count:10d}  {partition:11s}  {gated:7s}  {roots:34s}  {source}")

    # flops left out of the chains, for the record
    left_out = collections.Counter()
    for prefix, module in scopes:
        for flop in flops(module, r"DFF"):
            end, roots, _, _, problem = trace(module, module.pin(flop, "CLK"), children)
            left_out[(prefix[:-1] or top_label, " > ".join(roots) or "-", problem or end)] += 1
    for (partition, roots, source), count in sorted(left_out.items()):
        print(f"not scanned: {count} flops in {partition} clocked through {roots} from {source}")

    with open(args.checks, "w") as checks:
        checks.write(f"// written by scripts/scan_clock_paths.py from {' '.join(args.netlist)}\n"
                     "module clock_roots (\n  input logic scan_clk,\n  input logic scan_mode\n);\n\n"
                     f"  localparam int ROOTS = {len(muxes)};\n\n  int errors [ROOTS];\n  int samples [ROOTS];\n\n")
        for index, (name, path) in enumerate(muxes):
            checks.write(f"  clock_root_check #(.NAME(\"{name}\")) u_root_{index} (\n"
                         f"    .scan_clk    (scan_clk),\n    .scan_mode   (scan_mode),\n"
                         f"    .clk_func    ({path}.A1),\n    .select_func ({path}.A2),\n"
                         f"    .clk_test    ({path}.B1),\n    .select_test ({path}.B2),\n"
                         f"    .clk_out     ({path}.Y),\n"
                         f"    .errors      (errors[{index}]),\n    .samples     (samples[{index}])\n  );\n\n")
        checks.write("  final begin\n"
                     "    if (errors.sum() == 0 && samples.sum() with (int'(item == 0)) == 0) begin\n"
                     "      $display(\"CLOCK ROOTS PASS: %0d root muxes follow scan_clk in shift\", ROOTS);\n"
                     "    end else begin\n"
                     "      $error(\"CLOCK ROOTS FAIL: %0d faults at %0d root muxes, %0d never sampled\",\n"
                     "        errors.sum(), ROOTS,\n"
                     "        samples.sum() with (int'(item == 0)));\n"
                     "    end\n  end\n\nendmodule\n")

    for failure in failures:
        print(f"scan clocks: {failure}")
    if failures:
        print(f"SCAN CLOCKS FAIL: {unreached} of {scanned} scan flops not clocked from scan_clk, "
              f"{len(failures) - min(unreached, 5)} other faults at the root muxes and partition pins")
        sys.exit(1)
    print(f"SCAN CLOCKS PASS: {scanned} scan flops reach scan_clk through {len(muxes)} root muxes that select it")


if __name__ == "__main__":
    main()
