#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import pathlib
import random
import re
import sys
import time

BLOCK = 1024
WIDTH = 6 * BLOCK
MASK = (1 << WIDTH) - 1
CONSTANT_NETS = {"1'b0": 0, "1'b1": MASK}
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")


class PatchError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)
LIBERTY_CELL = re.compile(r'(?:^|\n)\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
LIBERTY_TYPE = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.kind = None
        self.evaluators = []
        self.through = None
        self.constant = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def finish(self):
        outputs = self.outputs
        if self.clock_gate:
            self.kind = "gate"
        elif self.sequential:
            self.kind = "register"
        elif not outputs:
            self.kind = "physical"
        elif all(pin in self.functions for pin in outputs):
            self.kind = "logic"
            for pin in outputs:
                function, names = compile_function(self.functions[pin])
                unknown = [name for name in names if self.directions.get(name) != "input"]
                if unknown:
                    raise PatchError(f"{self.name}: function of {pin} reads {unknown}")
                self.evaluators.append((pin, function, names))
            if len(self.evaluators) == 1:
                pin, function, names = self.evaluators[0]
                if len(names) == 1 and function(MASK, 0) == 0 and function(MASK, MASK) == MASK:
                    self.through = names[0]
                elif not names:
                    self.constant = function(MASK)
        else:
            self.kind = "macro"


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise PatchError(f"function {text!r}: missing )")
            result = inner
        elif token == "!":
            result = f"(mask ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "mask"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v{names.index(token)}"
        else:
            raise PatchError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ")+|":
            if peek() in "*&":
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    body = disjunction()
    if peek() is not None:
        raise PatchError(f"function {text!r}: trailing {peek()!r}")
    arguments = ", ".join(["mask"] + [f"v{index}" for index in range(len(names))])
    return eval(f"lambda {arguments}: {body}"), names


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return pathlib.Path(path).read_text()


def parse_cell(name, text, types):
    cell = Cell(name)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = match.group(1)
            argument = match.group(2).strip().strip('"')
            stack.append((group, argument))
            if len(stack) == 2 and group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell.sequential = True
            continue
        if match.group(3):
            stack.pop()
            if not stack:
                break
            continue
        attribute = match.group(4)
        value = match.group(5).strip().strip('"')
        if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
            cell.clock_gate = True
        if len(stack) < 2 or stack[0][0] != "cell":
            continue
        group, argument = stack[1]
        if group == "pin" and len(stack) == 2:
            if attribute == "direction" and value in ("input", "output"):
                cell.directions[argument] = value
            elif attribute == "function":
                cell.functions[argument] = value
            elif attribute == "clock" and value == "true":
                cell.clock_pins.add(argument)
        elif group == "bus" and len(stack) == 2:
            bits = cell.buses.setdefault(argument, {"direction": None, "type": None})
            if attribute == "direction":
                bits["direction"] = value
            elif attribute == "bus_type":
                bits["type"] = value
    for bus, bits in list(cell.buses.items()):
        if bits["type"] not in types or bits["direction"] not in ("input", "output"):
            raise PatchError(f"{name}: bus {bus} has no known type or direction")
        first, last = types[bits["type"]]
        step = -1 if first > last else 1
        names = [f"{bus}[{index}]" for index in range(first, last + step, step)]
        for bit in names:
            cell.directions[bit] = bits["direction"]
        cell.buses[bus] = names
    cell.finish()
    return cell


def read_library(paths, masters):
    cells = {}
    for path in paths:
        if masters <= cells.keys():
            break
        text = read_text(path)
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            continue
        types = {}
        for match in LIBERTY_TYPE.finditer(text[:starts[0].start()]):
            fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            if "bit_from" in fields and "bit_to" in fields:
                types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in masters or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[match.start():end], types)
    return cells


# netlist

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
    re.S)


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("/", "\\/")


def logical_name(name):
    return re.sub(r"\\(.)", r"\1", name)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.declarations = []
        self.instances = {}

    def nets(self):
        names = set(self.ports)
        for instance in self.instances.values():
            names.update(instance.pins.values())
        return names

    def clone(self):
        twin = Netlist(self.path)
        twin.module = self.module
        twin.ports = dict(self.ports)
        twin.declarations = list(self.declarations)
        for name, instance in self.instances.items():
            copied = Instance(name, instance.master)
            copied.pins = dict(instance.pins)
            twin.instances[name] = copied
        return twin


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("id", database_name(match.group(1))))
        elif match.group(2):
            tokens.append(("id", match.group(2)))
        elif match.group(3):
            tokens.append(("number", match.group(3)))
        elif match.group(4):
            tokens.append(("symbol", match.group(4)))
    return tokens


def constant_bits(text, path):
    if "'" not in text:
        width, digits, base = 32, text, 10
    else:
        size, rest = text.split("'")
        width = int(size) if size else 32
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise PatchError(f"{path}: undefined constant {text}")
    value = int(digits, base)
    return ["1'b1" if value >> index & 1 else "1'b0" for index in range(width - 1, -1, -1)]


def read_netlist(path):
    tokens = tokenize(pathlib.Path(path).read_text())
    netlist = Netlist(path)
    vectors = {}
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise PatchError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise PatchError(f"{path}: expected {expected!r}, found {token[1]!r}")
        return token

    def range_bounds():
        take("[")
        first = int(take()[1])
        take(":")
        last = int(take()[1])
        take("]")
        return first, last

    def bits_of(base, first, last):
        step = -1 if first > last else 1
        return [f"{base}[{index}]" for index in range(first, last + step, step)]

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                if peek()[0] == "number" and peek(1)[1] == "{":
                    count = int(take()[1])
                    take("{")
                    inner = []
                    while True:
                        inner.extend(expression())
                        if peek()[1] == ",":
                            take(",")
                            continue
                        break
                    take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                break
            take("}")
            return bits
        if kind == "number":
            return constant_bits(take()[1], path)
        if kind != "id":
            raise PatchError(f"{path}: unexpected {value!r} in a connection")
        base = take()[1]
        if peek()[1] == "[":
            if peek(2)[1] == ":":
                first, last = range_bounds()
                return bits_of(base, first, last)
            take("[")
            index = int(take()[1])
            take("]")
            return [f"{base}[{index}]"]
        if base in vectors:
            return bits_of(base, *vectors[base])
        return [base]

    take("module")
    netlist.module = take()[1]
    take("(")
    while peek()[1] != ")":
        take()
    take(")")
    take(";")
    while True:
        kind, value = take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            bounds = range_bounds() if peek()[1] == "[" else None
            while True:
                name = take()[1]
                if bounds:
                    vectors[name] = bounds
                if value != "wire":
                    netlist.declarations.append((value, name, bounds))
                    for bit in (bits_of(name, *bounds) if bounds else [name]):
                        netlist.ports[bit] = value
                if peek()[1] == ",":
                    take(",")
                    continue
                break
            take(";")
            continue
        if value == "assign" or kind != "id":
            raise PatchError(f"{path}: unsupported statement at {value!r}")
        master = value
        if peek()[1] == "#":
            raise PatchError(f"{path}: parameterized instance of {master}")
        name = take()[1]
        instance = Instance(name, master)
        take("(")
        while peek()[1] != ")":
            take(".")
            pin = take()[1]
            take("(")
            bits = [] if peek()[1] == ")" else expression()
            take(")")
            if bits:
                instance.pins[pin] = bits
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        if name in netlist.instances:
            raise PatchError(f"{path}: instance {name} twice")
        netlist.instances[name] = instance
    return netlist


def bind_pins(netlist, cells):
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            if instance.pins:
                raise PatchError(f"{netlist.path}: no library cell for {instance.master} ({instance.name})")
            continue
        bound = {}
        for pin, bits in instance.pins.items():
            if len(bits) == 1 and pin in cell.directions:
                bound[pin] = bits[0]
            elif pin in cell.buses and len(cell.buses[pin]) == len(bits):
                bound.update(zip(cell.buses[pin], bits))
            else:
                raise PatchError(f"{netlist.path}: {instance.name} pin {pin} ({len(bits)} bits) not on {cell.name}")
        instance.pins = bound


def verilog_name(name, vectors):
    if name in CONSTANT_NETS or re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    base = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
    if base and base.group(1) in vectors:
        return name
    return "\\" + logical_name(name) + " "


def write_netlist(path, netlist, cells, renames):
    vectors = {name for direction, name, bounds in netlist.declarations if bounds}
    lines = [f"module {netlist.module} (" + ",\n    ".join(name for direction, name, bounds in netlist.declarations) + ");"]
    for direction, name, bounds in netlist.declarations:
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f" {direction}{width} {name};")
    port_bits = set(netlist.ports)
    for net in sorted(netlist.nets() - port_bits - set(CONSTANT_NETS)):
        lines.append(f" wire {verilog_name(net, vectors)};")
    lines.append("")
    for name in sorted(netlist.instances):
        instance = netlist.instances[name]
        cell = cells.get(instance.master)
        connections = []
        name = renames.get(name, name)
        written = set()
        for pin in sorted(instance.pins):
            if pin in written:
                continue
            bus = next((bus for bus, bits in (cell.buses.items() if cell else []) if pin in bits), None)
            if bus:
                bits = cell.buses[bus]
                if not all(bit in instance.pins for bit in bits):
                    raise PatchError(f"{name}: bus {bus} partly connected")
                written.update(bits)
                value = "{" + ", ".join(verilog_name(instance.pins[bit], vectors) for bit in bits) + "}"
                connections.append(f".{bus}({value})")
            else:
                written.add(pin)
                connections.append(f".{pin}({verilog_name(instance.pins[pin], vectors)})")
        lines.append(f" {instance.master} {verilog_name(name, vectors)} (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_registers(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "source" or len(fields) < 3:
                continue
            if fields[1] == "kept":
                rows[fields[0]] = fields[2]
    return rows


# analysis

class Analysis:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.leaves = {}
        self.endpoints = {}
        self.sinks = {}
        self.problems = []
        self.sources = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drive(bit, ("port", bit))
                self.leaves[bit] = f"port:{bit}"
            elif direction == "output":
                self.loads[bit].append(("port", bit))
                self.add_endpoint(f"port:{bit}", bit, ("port", bit))
            else:
                self.problems.append(f"inout port {bit}")
        for net in CONSTANT_NETS:
            self.drivers[net] = ("constant", net)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                continue
            if cell.kind == "physical":
                for pin, net in instance.pins.items():
                    if cell.directions.get(pin) == "input":
                        self.loads[net].append((instance.name, pin))
                continue
            if cell.kind == "register":
                source = REGISTER_SUFFIX.sub("", logical_name(instance.name))
                if source in self.sources:
                    self.problems.append(f"register source {source} twice")
                self.sources[source] = instance.name
                label = f"register:{source}"
            elif cell.kind == "gate":
                label = f"gate:{instance.name}"
            else:
                label = f"macro:{instance.name}"
            for pin, net in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction == "output":
                    self.drive(net, (instance.name, pin))
                    if cell.kind != "logic":
                        self.leaves[net] = f"{label}:{pin}"
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
                    if cell.kind in ("register", "gate") and pin not in cell.clock_pins:
                        self.add_endpoint(f"{label}:{pin}", net, (instance.name, pin))
                    elif cell.kind == "macro":
                        self.add_endpoint(f"{label}:{pin}", net, (instance.name, pin))
        self.order = self.sort_logic()
        self.floating = sorted(net for net in self.loads if net not in self.drivers)

    def drive(self, net, driver):
        if net in self.drivers:
            self.problems.append(f"net {net} driven by {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def add_endpoint(self, key, net, sink):
        if key in self.endpoints:
            self.problems.append(f"endpoint {key} twice")
        self.endpoints[key] = net
        self.sinks[key] = sink

    def cell_of(self, name):
        instance = self.netlist.instances.get(name)
        return self.cells.get(instance.master) if instance else None

    def sort_logic(self):
        logic = [instance for instance in self.netlist.instances.values()
                 if instance.master in self.cells and self.cells[instance.master].kind == "logic"]
        waiting = {}
        readers = collections.defaultdict(list)
        for instance in logic:
            count = 0
            for pin in self.cells[instance.master].inputs:
                net = instance.pins.get(pin)
                driver = self.drivers.get(net)
                if driver and self.cell_of(driver[0]) is not None and self.cell_of(driver[0]).kind == "logic":
                    count += 1
                    readers[driver[0]].append(instance.name)
            waiting[instance.name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for reader in readers[name]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(logic):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            self.problems.append(f"combinational loop through {len(stuck)} cells, e.g. {stuck[:5]}")
        return order

    def simulate(self, seed):
        values = dict(CONSTANT_NETS)
        for net, key in self.leaves.items():
            values[net] = leaf_pattern(seed, key)
        instances = self.netlist.instances
        for name in self.order:
            instance = instances[name]
            pins = instance.pins
            for pin, function, names in self.cells[instance.master].evaluators:
                net = pins.get(pin)
                if net is not None:
                    values[net] = function(MASK, *[values.get(pins.get(input_pin), 0) for input_pin in names])
        return values

    def endpoint_values(self, values):
        return {key: values.get(net, 0) for key, net in self.endpoints.items()}

    def clock_network(self):
        nets = set()
        instances = set()
        stack = []
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.master)
            if cell is None:
                continue
            for pin in cell.clock_pins:
                if pin in instance.pins:
                    stack.append(instance.pins[pin])
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.drivers.get(net)
            if driver and self.cell_of(driver[0]) is not None and self.cell_of(driver[0]).kind == "logic":
                instances.add(driver[0])
                instance = self.netlist.instances[driver[0]]
                for pin in self.cells[instance.master].inputs:
                    if pin in instance.pins:
                        stack.append(instance.pins[pin])
        return nets, instances

    def buffer_depth(self, net, memo):
        chain = []
        current = net
        while current not in memo:
            driver = self.drivers.get(current)
            cell = self.cell_of(driver[0]) if driver else None
            through = cell.through if cell else None
            upstream = self.netlist.instances[driver[0]].pins.get(through) if through else None
            if upstream is None or upstream in chain or upstream == current:
                memo[current] = 0
                break
            chain.append(current)
            current = upstream
        depth = memo[current]
        for item in reversed(chain):
            depth += 1
            memo[item] = depth
        return memo[net]


def leaf_pattern(seed, key):
    draw = random.Random(f"{seed}/{key}")
    first, second, third, fourth = (draw.getrandbits(BLOCK) for _ in range(4))
    value = 0
    # biased blocks expose wide and-or terms
    for block in (first, second, first & second, first | second,
                  first & second & third & fourth, first | second | third | fourth):
        value = value << BLOCK | block
    return value


def check_registers(analysis, rows, label):
    problems = []
    for source, instance in rows.items():
        if analysis.sources.get(source) != database_name(instance):
            problems.append(f"{label}: register {source} ({instance}) not found")
    return problems


# edit

class Patch:
    def __init__(self, routed, patched, cells, routed_values, patched_values, protected_nets, old_cone):
        self.routed = routed
        self.patched = patched
        self.cells = cells
        self.routed_values = routed_values
        self.patched_values = patched_values
        self.adds = {}
        self.copied = {}
        self.memo = {}
        self.origin = {}
        self.net_count = 0
        self.reused = collections.Counter()
        self.protected_nets = protected_nets
        existing = routed.netlist.nets()
        self.taken_nets = existing
        self.taken_instances = set(routed.netlist.instances)
        self.index = collections.defaultdict(list)
        depths = {}
        for net in existing:
            if net not in routed.drivers or net in CONSTANT_NETS:
                continue
            if routed.netlist.ports.get(net) == "output":
                continue
            signature = routed_values[0].get(net)
            if signature is None:
                continue
            driver = routed.drivers[net]
            cell = routed.cell_of(driver[0])
            if signature in (0, MASK) and not (cell and cell.constant is not None):
                continue
            # A net of the old logic lies beside the new logic, and the deepest such copy of a signal is the
            # one nearest to it; any other copy, the unbuffered one first, may be far away.
            depth = routed.buffer_depth(net, depths)
            local = net in old_cone
            rank = (net in protected_nets, driver[0] == "port", not local, -depth if local else depth, net)
            self.index[signature].append((rank, net))
        for candidates in self.index.values():
            candidates.sort()

    def new_net(self):
        while True:
            self.net_count += 1
            name = f"eco_net_{self.net_count}"
            if name not in self.taken_nets:
                self.taken_nets.add(name)
                return name

    def new_instance(self):
        count = len(self.adds)
        while True:
            count += 1
            name = f"eco_{count}"
            if name not in self.taken_instances:
                self.taken_instances.add(name)
                return name

    def existing(self, net):
        signatures = [values.get(net) for values in self.patched_values]
        for rank, candidate in self.index.get(signatures[0], []):
            if all(values.get(candidate) == signature
                   for values, signature in zip(self.routed_values[1:], signatures[1:])):
                return candidate
        return None

    def realize(self, net):
        if net in self.memo:
            return self.memo[net]
        found = self.existing(net)
        if found is not None:
            self.reused[found] += 1
            self.memo[net] = found
            return found
        driver = self.patched.drivers.get(net)
        if driver is None:
            raise PatchError(f"patched net {net} has no driver")
        if driver[0] == "constant":
            return self.realize_constant(driver[1])
        cell = self.patched.cell_of(driver[0])
        if driver[0] == "port" or cell.kind != "logic":
            key = self.patched.leaves.get(net)
            raise PatchError(f"patched leaf {key} has no counterpart in the routed netlist")
        instance = self.patched.netlist.instances[driver[0]]
        through = cell.through
        if through is not None:
            result = self.realize(instance.pins[through])
            self.memo[net] = result
            return result
        if instance.name not in self.copied:
            pins = {}
            for pin in cell.inputs:
                if pin in instance.pins:
                    pins[pin] = self.realize(instance.pins[pin])
            name = self.new_instance()
            self.copied[instance.name] = name
            self.origin[name] = instance.name
            self.adds[name] = {"name": name, "master": instance.master, "pins": pins}
        entry = self.adds[self.copied[instance.name]]
        if driver[1] not in entry["pins"]:
            entry["pins"][driver[1]] = self.new_net()
        result = entry["pins"][driver[1]]
        self.memo[net] = result
        return result

    def realize_constant(self, constant):
        if constant in self.memo:
            return self.memo[constant]
        wanted = CONSTANT_NETS[constant]
        masters = sorted({instance.master for instance in self.patched.netlist.instances.values()
                          if instance.master in self.cells and self.cells[instance.master].constant == wanted})
        if not masters:
            raise PatchError(f"constant {constant} needs a tie cell, and the patched netlist has none")
        cell = self.cells[masters[0]]
        name = self.new_instance()
        net = self.new_net()
        self.adds[name] = {"name": name, "master": cell.name, "pins": {cell.outputs[0]: net}}
        self.origin[name] = constant
        self.memo[constant] = net
        return net


def apply_changes(netlist, changes, cells):
    edited = netlist.clone()
    problems = []
    existing_nets = netlist.nets()
    for net in changes["new_nets"]:
        if net in existing_nets:
            problems.append(f"new net {net} exists")
    known_nets = existing_nets | set(changes["new_nets"])
    for entry in changes["add"]:
        name = entry["name"]
        cell = cells.get(entry["master"])
        if name in edited.instances or not name.startswith("eco_"):
            problems.append(f"added instance {name} clashes or is misnamed")
            continue
        if cell is None:
            problems.append(f"added master {entry['master']} unknown")
            continue
        instance = Instance(name, entry["master"])
        for pin, net in entry["pins"].items():
            if pin not in cell.directions:
                problems.append(f"{name}: pin {pin} not on {cell.name}")
            if net not in known_nets:
                problems.append(f"{name}: net {net} unknown")
            instance.pins[pin] = net
        edited.instances[name] = instance
    for entry in changes["connect"]:
        instance = edited.instances.get(entry["inst"])
        if instance is None or entry["pin"] not in cells[instance.master].directions:
            problems.append(f"connect {entry['inst']}/{entry['pin']}: no such pin")
            continue
        if entry["net"] not in known_nets:
            problems.append(f"connect {entry['inst']}/{entry['pin']}: net {entry['net']} unknown")
        instance.pins[entry["pin"]] = entry["net"]
    for name in changes["remove"]:
        if edited.instances.pop(name, None) is None:
            problems.append(f"removed instance {name} does not exist")
    return edited, problems


def pin_sets(netlist):
    sets = collections.defaultdict(set)
    for bit in netlist.ports:
        sets[bit].add(("port", bit))
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            sets[net].add((instance.name, pin))
    return sets


def sweep(edited, cells, protected_instances, candidates):
    analysis = Analysis(edited, cells)
    loads = {net: len(readers) for net, readers in analysis.loads.items()}
    removed = []
    stack = list(candidates)
    while stack:
        net = stack.pop()
        if loads.get(net, 0) > 0 or net in edited.ports:
            continue
        driver = analysis.drivers.get(net)
        if not driver or driver[0] in ("port", "constant") or driver[0] in protected_instances:
            continue
        instance = edited.instances.get(driver[0])
        if instance is None:
            continue
        cell = cells[instance.master]
        if cell.kind != "logic":
            continue
        if any(loads.get(instance.pins.get(pin), 0) > 0 for pin in cell.outputs if pin in instance.pins):
            continue
        removed.append(instance.name)
        del edited.instances[instance.name]
        for pin in cell.inputs:
            if pin in instance.pins:
                loads[instance.pins[pin]] -= 1
                stack.append(instance.pins[pin])
    return removed


def verify(routed, patched, changes, cells, baseline, protected_instances, seed):
    edited, problems = apply_changes(routed.netlist, changes, cells)
    for name in changes["remove"]:
        cell = routed.cell_of(name)
        if name in protected_instances or cell is None or cell.kind != "logic":
            problems.append(f"removed instance {name} is protected")
    analysis = Analysis(edited, cells)
    problems.extend(analysis.problems)
    before_floating = set(routed.floating)
    problems.extend(f"net {net} has loads and no driver" for net in analysis.floating if net not in before_floating)
    for name, instance in edited.instances.items():
        cell = cells.get(instance.master)
        if cell is None:
            continue
        original = routed.netlist.instances.get(name)
        for pin in cell.inputs:
            connected_before = original is None or pin in original.pins
            if connected_before and pin not in instance.pins:
                problems.append(f"{name}: input {pin} left open")
    for net in changes["new_nets"]:
        if net not in analysis.drivers or not analysis.loads.get(net):
            problems.append(f"new net {net} lacks a driver or a load")
    if set(analysis.endpoints) != set(routed.endpoints):
        problems.append("endpoint set changed")
    edited_values = analysis.endpoint_values(analysis.simulate(seed))
    patched_values = patched.endpoint_values(patched.simulate(seed))
    routed_values = routed.endpoint_values(routed.simulate(seed))
    mismatches = []
    for key in sorted(routed.endpoints):
        if key in patched.endpoints and key not in baseline:
            wanted = patched_values[key]
        else:
            wanted = routed_values[key]
        if edited_values.get(key) != wanted:
            mismatches.append(key)
    return problems, mismatches, edited


# report

def write_report(path, summary):
    lines = []
    lines.append("Netlist change for the patched RTL")
    lines.append("")
    for label, value in summary["figures"]:
        lines.append(f"{label:<34} {value}")
    lines.append("")
    lines.append("Changed endpoints (routed instance, pin)")
    for key, sink in summary["changed"]:
        lines.append(f"  {key:<56} {sink}")
    lines.append("")
    lines.append("Endpoints that differ between the routed netlist and its own synthesis (kept as routed)")
    for key in summary["baseline"]:
        lines.append(f"  {key}")
    lines.append("")
    lines.append("Cells added by master")
    for master, count in summary["added_masters"]:
        lines.append(f"  {master:<30} {count}")
    lines.append("")
    lines.append("Cells added (name, master, copied from)")
    for name, master, origin in summary["added"]:
        lines.append(f"  {name:<12} {master:<28} {origin}")
    lines.append("")
    lines.append("Cells removed (name, master)")
    for name, master in summary["removed"]:
        lines.append(f"  {name:<40} {master}")
    lines.append("")
    lines.append("Nets changed (net, pins before, pins after)")
    for net, before, after in summary["nets"]:
        lines.append(f"  {net:<40} {before:>5} {after:>5}")
    lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--reference-registers", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF, to confirm the database names")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--netlist", help="write the edited netlist here, registers named as in the patched synthesis")
    parser.add_argument("--fault", action="store_true", help="drop one connection of the change list before the check")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    start = time.time()

    routed_netlist = read_netlist(args.routed)
    reference_netlist = read_netlist(args.reference)
    patched_netlist = read_netlist(args.patched)
    netlists = (routed_netlist, reference_netlist, patched_netlist)
    masters = set()
    for netlist in netlists:
        masters.update(instance.master for instance in netlist.instances.values())
    cells = read_library(args.liberty, masters)
    for netlist in netlists:
        bind_pins(netlist, cells)
    routed = Analysis(routed_netlist, cells)
    reference = Analysis(reference_netlist, cells)
    patched = Analysis(patched_netlist, cells)
    problems = []
    for label, analysis in (("routed", routed), ("reference", reference), ("patched", patched)):
        problems.extend(f"{label}: {problem}" for problem in analysis.problems)
    reference_rows = read_registers(args.reference_registers)
    problems += check_registers(reference, reference_rows, "reference")
    problems += check_registers(routed, reference_rows, "routed")
    problems += check_registers(patched, read_registers(args.patched_registers), "patched")
    if problems:
        raise PatchError("inputs rejected:\n  " + "\n  ".join(problems[:40]))
    print(f"parsed: routed {len(routed_netlist.instances)} cells, reference {len(reference_netlist.instances)}, "
          f"patched {len(patched_netlist.instances)}, {len(cells)} library cells, {time.time() - start:.1f} s")

    # signatures of two pattern sets
    seeds = ("match", "confirm")
    routed_values = [routed.simulate(seed) for seed in seeds]
    reference_values = [reference.simulate(seed) for seed in seeds]
    patched_values = [patched.simulate(seed) for seed in seeds]

    def differing(first, first_values, second, second_values):
        keys = set(first.endpoints) & set(second.endpoints)
        result = set()
        for one, other in zip(first_values, second_values):
            one_endpoints = first.endpoint_values(one)
            other_endpoints = second.endpoint_values(other)
            result.update(key for key in keys if one_endpoints[key] != other_endpoints[key])
        return result

    baseline = differing(routed, routed_values, reference, reference_values)
    rtl_changed = differing(reference, reference_values, patched, patched_values)
    changed = sorted(differing(routed, routed_values, patched, patched_values) - baseline)
    missing = sorted(set(patched.endpoints) - set(routed.endpoints))
    if missing:
        raise PatchError(f"patched endpoints missing in the routed netlist: {missing[:10]}")
    if baseline & rtl_changed:
        raise PatchError(f"endpoints both changed and implementation-specific: {sorted(baseline & rtl_changed)[:10]}")
    if set(changed) != (rtl_changed & set(routed.endpoints)) - baseline:
        raise PatchError("routed and synthesized comparisons disagree on the changed endpoints")
    print(f"endpoints: {len(routed.endpoints)} routed, {len(baseline)} implementation-specific, "
          f"{len(changed)} changed")

    clock_nets, clock_instances = routed.clock_network()
    old_cone = set()
    stack = []
    for key in changed:
        sink = routed.sinks[key]
        if sink[0] != "port":
            stack.append(routed.netlist.instances[sink[0]].pins.get(sink[1]))
    while stack:
        net = stack.pop()
        if net is None or net in old_cone:
            continue
        old_cone.add(net)
        driver = routed.drivers.get(net)
        cell = routed.cell_of(driver[0]) if driver and driver[0] not in ("port", "constant") else None
        if cell is not None and cell.kind == "logic":
            stack.extend(routed.netlist.instances[driver[0]].pins.get(pin) for pin in cell.inputs)
    patch = Patch(routed, patched, cells, routed_values, patched_values, clock_nets, old_cone)
    connects = []
    old_nets = []
    for key in changed:
        target = patch.realize(patched.endpoints[key])
        sink = routed.sinks[key]
        if sink[0] == "port":
            driver = routed.drivers.get(sink[1])
            cell = routed.cell_of(driver[0]) if driver else None
            through = cell.through if cell else None
            if through is None:
                raise PatchError(f"output {sink[1]} has no buffer to reconnect")
            sink = (driver[0], through)
        old_nets.append(routed.netlist.instances[sink[0]].pins.get(sink[1]))
        connects.append({"inst": sink[0], "pin": sink[1], "net": target})
    new_nets = sorted({net for entry in patch.adds.values() for net in entry["pins"].values()
                       if net.startswith("eco_net_") and net not in routed_netlist.nets()},
                      key=lambda net: int(net.rsplit("_", 1)[1]))
    adds = sorted(patch.adds.values(), key=lambda entry: int(entry["name"].rsplit("_", 1)[1]))
    draft = {"add": adds, "remove": [], "connect": connects, "new_nets": new_nets}
    edited, problems = apply_changes(routed_netlist, draft, cells)
    if problems:
        raise PatchError("draft change list rejected:\n  " + "\n  ".join(problems[:20]))
    removed = sweep(edited, cells, clock_instances, [net for net in old_nets if net])
    before = pin_sets(routed_netlist)
    after = pin_sets(edited)
    changed_nets = sorted(net for net in set(before) | set(after) if before.get(net, set()) != after.get(net, set()))
    removed_nets = sorted(net for net in changed_nets if before.get(net) and not after.get(net))
    changes = {"add": adds, "remove": sorted(removed), "connect": connects, "new_nets": new_nets,
               "changed_nets": changed_nets, "removed_nets": removed_nets}
    text = json.dumps(changes, indent=1) + "\n"

    # check from the written form
    loaded = json.loads(text)
    if args.fault:
        if loaded["add"]:
            entry = loaded["add"][0]
            cell = cells[entry["master"]]
            pin = next(pin for pin in cell.inputs if pin in entry["pins"])
            del entry["pins"][pin]
            print(f"fault: {entry['name']} ({entry['master']}) pin {pin} left open")
        else:
            entry = loaded["connect"].pop(0)
            print(f"fault: connection {entry['inst']}/{entry['pin']} dropped")
    problems, mismatches, edited = verify(routed, patched, loaded, cells, baseline, clock_instances, "check")
    if args.def_file:
        problems += check_def_names(args.def_file, routed_netlist, loaded)
    elapsed = time.time() - start
    for problem in problems:
        print(f"check: {problem}")
    for key in mismatches:
        print(f"check: endpoint {key} differs from the patched netlist")
    if problems or mismatches:
        print(f"check FAILED: {len(problems)} structural problems, {len(mismatches)} endpoint mismatches")
        return 1
    print(f"check passed: {len(routed.endpoints)} endpoints equal on a fresh pattern set of {WIDTH}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "changes.json").write_text(text)
    added_masters = collections.Counter(entry["master"] for entry in adds)
    summary = {
        "figures": [
            ("routed cells", len(routed_netlist.instances)),
            ("endpoints compared", len(routed.endpoints)),
            ("endpoints changed", len(changed)),
            ("endpoints changed by the RTL", len(rtl_changed)),
            ("cells added", len(adds)),
            ("cells removed", len(removed)),
            ("connections moved", len(connects)),
            ("nets added", len(new_nets)),
            ("nets changed", len(changed_nets)),
            ("nets left without pins", len(removed_nets)),
            ("existing nets reused", len(patch.reused)),
            ("clock nets reused as data", len([net for net in patch.reused if net in clock_nets])),
            ("check patterns", WIDTH),
            ("run time", f"{elapsed:.1f} s"),
        ],
        "changed": [(key, "/".join(routed.sinks[key])) for key in changed],
        "baseline": sorted(baseline),
        "added_masters": sorted(added_masters.items()),
        "added": [(entry["name"], entry["master"], logical_name(patch.origin[entry["name"]])) for entry in adds],
        "removed": [(name, routed_netlist.instances[name].master) for name in sorted(removed)],
        "nets": [(net, len(before.get(net, ())), len(after.get(net, ()))) for net in changed_nets],
    }
    write_report(out / "changes.txt", summary)
    if args.netlist:
        # register names follow the patched synthesis, whose stages guide the equivalence proof
        renames = {routed.sources[source]: instance for source, instance in patched.sources.items()
                   if source in routed.sources and routed.sources[source] != instance}
        write_netlist(args.netlist, edited, cells, renames)
        print(f"netlist written with {len(renames)} registers renamed")
    for label, value in summary["figures"]:
        print(f"{label}: {value}")
    for master, count in sorted(added_masters.items()):
        print(f"  added {master}: {count}")
    return 0


def check_def_names(path, netlist, changes):
    components = set()
    nets = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section and line.lstrip().startswith("- "):
                name = line.split()[1]
                (components if section == "COMPONENTS" else nets).add(name)
    print(f"database names: {len(components)} components and {len(nets)} nets in the DEF")
    problems = []
    missing = [name for name in netlist.instances if name not in components]
    if missing:
        problems.append(f"{len(missing)} routed instances not in the DEF, e.g. {missing[:3]}")
    existing = [entry["inst"] for entry in changes["connect"]] + changes["remove"]
    problems += [f"instance {name} not in the DEF" for name in existing if name not in components]
    referenced = set(changes["changed_nets"]) - set(changes["new_nets"])
    problems += [f"net {net} not in the DEF" for net in sorted(referenced) if net not in nets]
    problems += [f"new {name} already in the DEF" for name in
                 [entry["name"] for entry in changes["add"] if entry["name"] in components] +
                 [net for net in changes["new_nets"] if net in nets]]
    return problems


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"netlist_patch: {error}", file=sys.stderr)
        sys.exit(1)
