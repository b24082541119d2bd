#!/usr/bin/env python3
"""Picture of release 1.3's cut-off path: rst_n pin, r0, r1, the cells and wires up to the bridge's answer registers."""
import argparse
import math
import os
import re
import struct
import zlib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="release 1.3 routed DEF")
parser.add_argument("--start-def", required=True, help="release 1.2 routed DEF, for its cut-off register")
parser.add_argument("--cells", required=True, help="the ECO's cells, one name a line")
parser.add_argument("--nets", required=True, help="the ECO's changed nets, one 'route NET' or 'removed NET' a line")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--pin", default="rst_n")
parser.add_argument("--r0", default="u_clocks.pin_reset_q[0]")
parser.add_argument("--r1", default="u_clocks.pin_reset_q[1]")
parser.add_argument("--answers", default=r"u_bridge\.u_seq_side\.(ack_q|response_error_q|response_rdata_q\[\d+\])",
                    help="pattern of the answer registers")
parser.add_argument("--answer-count", type=int, default=34)
parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    raise SystemExit(f"cutoff_picture: {message}")


# cell sizes, classes and pin directions
sizes = {}
blocks = set()
sequential = set()
outputs = {}
for lef in args.lefs:
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            outputs.setdefault(macro, set())
        elif macro is None:
            continue
        elif words[0] == "END" and words[1:2] == [macro]:
            macro = pin = None
        elif words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(macro)
        elif words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif pin and words[0] == "USE" and words[1] == "CLOCK":
            sequential.add(macro)
if not sizes:
    fail("no cell sizes in the LEFs")

# layout
placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+ SYNTHESIZED\s*)?\)")


def plain(name):
    return name.replace("\\", "")


def read_layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    for line in text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")].splitlines():
        match = placement.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no size for {master} ({name})")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells[plain(name)] = (master, int(x) / units, int(y) / units, width, height)
    if not cells:
        fail(f"no placed component in {path}")
    return text, units, die, cells


text, units, die, cells = read_layout(args.layout)
start_cells = read_layout(args.start_def)[3]


def register(name, layout_cells, what):
    found = [cell for cell in layout_cells if cell == name or cell.startswith(name + "$")]
    if len(found) != 1:
        fail(f"{what} {name}: {len(found)} matching cells in the layout")
    return found[0]


r0 = register(args.r0, cells, "r0")
r1 = register(args.r1, cells, "r1")
start_r0 = register(args.r0, start_cells, "release 1.2 r0")
answer_pattern = re.compile(args.answers + r"(\$|$)")
answers = sorted(cell for cell in cells if answer_pattern.match(cell))
if len(answers) != args.answer_count:
    fail(f"{len(answers)} answer registers in the layout, expected {args.answer_count}")

pin_match = re.search(r"^\s*- " + re.escape(args.pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                      text[text.index("\nPINS"):text.index("END PINS")], re.MULTILINE | re.DOTALL)
if not pin_match:
    fail(f"no placed pin {args.pin}")
pin_position = (int(pin_match.group(1)) / units, int(pin_match.group(2)) / units)

# connectivity
net_text = {}
net_pins = {}
pin_net = {}
for statement in text[text.index("\nNETS"):text.index("END NETS")].split(";")[1:]:
    statement = statement.strip()
    if not statement.startswith("- "):
        continue
    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    name = plain(head.split()[1])
    pins = [(plain(cell), pin) for cell, pin in connection.findall(head)]
    net_text[name] = statement
    net_pins[name] = pins
    for cell, pin in pins:
        pin_net[(cell, pin)] = name
if not net_pins:
    fail("no nets in the layout")
cell_nets = {}
for net, pins in net_pins.items():
    for cell, pin in pins:
        cell_nets.setdefault(cell, []).append((net, pin))


def is_output(cell, pin):
    if cell == "PIN":
        return pin == args.pin
    return pin in outputs.get(cells[cell][0], ())


def stops(cell):
    return cell == "PIN" or cells[cell][0] in sequential or cells[cell][0] in blocks


def path_between(source_cell, target_pins):
    """Cells and nets on every path from source_cell's outputs to the target pins, through logic only."""
    if source_cell == "PIN":
        first = [pin_net[("PIN", args.pin)]] if ("PIN", args.pin) in pin_net else []
    else:
        first = [pin_net[(source_cell, pin)] for pin in outputs[cells[source_cell][0]] if (source_cell, pin) in pin_net]
    forward_nets, forward_cells = set(first), set()
    queue = list(first)
    while queue:
        net = queue.pop()
        for cell, pin in net_pins[net]:
            if is_output(cell, pin) or stops(cell) or cell in forward_cells:
                continue
            forward_cells.add(cell)
            for output in outputs[cells[cell][0]]:
                following = pin_net.get((cell, output))
                if following and following not in forward_nets:
                    forward_nets.add(following)
                    queue.append(following)
    backward_nets, backward_cells = set(), set()
    queue = [pin_net[target] for target in target_pins if target in pin_net]
    backward_nets.update(queue)
    while queue:
        net = queue.pop()
        for cell, pin in net_pins[net]:
            if not is_output(cell, pin) or stops(cell) or cell in backward_cells:
                continue
            backward_cells.add(cell)
            for other, input_pin in cell_nets[cell]:
                if input_pin not in outputs[cells[cell][0]] and other not in backward_nets:
                    backward_nets.add(other)
                    queue.append(other)
    reached = [target for target in target_pins if pin_net.get(target) in forward_nets & backward_nets]
    return forward_cells & backward_cells, forward_nets & backward_nets, reached


legs = [("PIN", [(r0, "D")]), (r0, [(r1, "D")]), (r1, [(answer, "D") for answer in answers])]
path_cells, path_nets = set(), set()
for source, targets in legs:
    leg_cells, leg_nets, reached = path_between(source, targets)
    if len(reached) != len(targets):
        missed = sorted(set(targets) - set(reached))
        fail(f"no path from {source} to {len(missed)} of {len(targets)} pins, such as {missed[0][0]} {missed[0][1]}")
    path_cells |= leg_cells
    path_nets |= leg_nets
cutoff_cells = path_between(r1, [(answer, "D") for answer in answers])[0]

eco = {line.strip() for line in open(args.cells) if line.strip()}
missing = eco - set(cells)
if missing:
    fail(f"{len(missing)} ECO cells not in the layout, such as {sorted(missing)[0]}")
changed = {line.split()[1] for line in open(args.nets) if line.split()[:1] == ["route"]}

# routed wires of the path nets
wires = []
for net in sorted(path_nets):
    statement = net_text[net]
    if "ROUTED" not in statement:
        fail(f"path net {net} has no routed wires")
    tokens = statement[statement.index("ROUTED") - 2:].split()
    layer = previous = None
    virtual = False
    index = 0
    count = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            layer, previous = tokens[index + 2], None
            index += 3
        elif token == "NEW":
            layer, previous = tokens[index + 1], None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if len(values) == 4:
                continue
            x = previous[0] if values[0] == "*" else int(values[0]) / units
            y = previous[1] if values[1] == "*" else int(values[1]) / units
            if previous is not None and not virtual:
                wires.append((layer, previous, (x, y)))
                count += 1
            previous, virtual = (x, y), False
        elif token in ("MASK", "RECT"):
            index += 2 if token == "MASK" else 1
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        else:
            index += 1
    if not count:
        fail(f"path net {net} has no wire segment")
wire_length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b in wires)

# colours
WHITE = b"\xff\xff\xff"
BLACK = b"\x00\x00\x00"
GREY = b"\xd2\xd2\xd2"
DARK = b"\x5a\x5a\x5a"
ECO_COLOUR = b"\xe0\x10\x10"
PATH_COLOUR = b"\xff\xa0\x00"
ANSWER_COLOUR = b"\x20\x40\xff"
REGISTER_COLOUR = b"\x00\xb0\x30"
PIN_COLOUR = b"\xff\xff\x00"
START_COLOUR = b"\xd0\x00\xd0"
LAYER_COLOURS = {
    "M1": b"\x60\x60\xc0", "M2": b"\x00\x90\xd0", "M3": b"\x00\xa0\x60", "M4": b"\xc0\x60\x00",
    "M5": b"\xa0\x20\xc0", "M6": b"\x00\x70\x70", "M7": b"\x80\x40\x20",
}
used_layers = sorted({layer for layer, _, _ in wires})
unknown = set(used_layers) - set(LAYER_COLOURS)
if unknown:
    fail(f"no colour for layer {sorted(unknown)[0]}")

# text from klayout's stroke font, which has capitals only
font = db.TextGenerator.default_generator()
TEXT_HEIGHT = 11
glyph_dbu = round(font.height() * 0.7 / TEXT_HEIGHT)


def text_size(string):
    return int(len(string) * font.width() / glyph_dbu) + 1, TEXT_HEIGHT + 4


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def block(self, left, top, right, bottom, colour):
        left, right = max(left, 0), min(right, self.width - 1)
        if right < left:
            return
        for row in range(max(top, 0), min(bottom, self.height - 1) + 1):
            self.pixels[row][3 * left:3 * right + 3] = colour * (right - left + 1)

    def outline(self, left, top, right, bottom, colour, thickness=1, dash=0):
        for step in range(thickness):
            edges = [(column, top + step) for column in range(left, right + 1)]
            edges += [(right - step, row) for row in range(top, bottom + 1)]
            edges += [(column, bottom - step) for column in range(right, left - 1, -1)]
            edges += [(left + step, row) for row in range(bottom, top - 1, -1)]
            for position, (column, row) in enumerate(edges):
                if not dash or (position // dash) % 2 == 0:
                    self.block(column, row, column, row, colour)

    def line(self, start, end, colour, thickness=1):
        steps = max(abs(end[0] - start[0]), abs(end[1] - start[1]), 1)
        for step in range(steps + 1):
            column = start[0] + (end[0] - start[0]) * step // steps
            row = start[1] + (end[1] - start[1]) * step // steps
            self.block(column, row, column + thickness - 1, row + thickness - 1, colour)

    def write(self, column, row, string, colour=BLACK):
        """Text with its top left corner at column, row."""
        region = font.text(string.upper(), 0.001)
        box = region.bbox()
        columns = box.right // glyph_dbu + 2
        rows = TEXT_HEIGHT + 4
        area = region.rasterize(db.Point(0, box.bottom - 2 * glyph_dbu), db.Vector(glyph_dbu, glyph_dbu), columns, rows)
        full = glyph_dbu * glyph_dbu
        for raster_row in range(rows):
            for raster_column in range(columns):
                cover = min(area[raster_row][raster_column] / full, 1.0)
                target_column, target_row = column + raster_column, row + rows - 1 - raster_row
                if cover < 0.05 or not (0 <= target_column < self.width and 0 <= target_row < self.height):
                    continue
                old = self.pixels[target_row][3 * target_column:3 * target_column + 3]
                self.pixels[target_row][3 * target_column:3 * target_column + 3] = bytes(
                    int(old[channel] * (1 - cover) + colour[channel] * cover) for channel in range(3))

    def label(self, column, row, string, anchor):
        """Text in a white box, kept inside the canvas, with a leader line to the anchor pixel."""
        text_width, text_height = text_size(string)
        column = min(max(column, 4), self.width - text_width - 5)
        row = min(max(row, 3), self.height - text_height - 2)
        box = (column - 3, row - 2, column + text_width + 3, row + text_height)
        nearest = (min(max(anchor[0], box[0]), box[2]), min(max(anchor[1], box[1]), box[3]))
        self.line(nearest, anchor, BLACK)
        self.block(*box, WHITE)
        self.outline(*box, BLACK)
        self.write(column, row, string)

    def paste(self, other, column, row):
        for source_row in range(other.height):
            self.pixels[row + source_row][3 * column:3 * (column + other.width)] = other.pixels[source_row]


filler = re.compile(r"^(FILLER|TAPCELL|DECAP)", re.IGNORECASE)
marked = path_cells | {r0, r1, *answers}


class View(Canvas):
    """The layout inside area (um), drawn at scale pixels per um."""

    def __init__(self, area, scale):
        self.area, self.scale = area, scale
        super().__init__(int(math.ceil((area[2] - area[0]) * scale)), int(math.ceil((area[3] - area[1]) * scale)))

    def at(self, x, y):
        return int((x - self.area[0]) * self.scale), self.height - 1 - int((y - self.area[1]) * self.scale)

    def centre(self, name, layout_cells=cells):
        master, x, y, w, h = layout_cells[name]
        return self.at(x + w / 2, y + h / 2)

    def marker(self, name, colour, size):
        column, row = self.centre(name)
        half = size // 2
        self.block(column - half, row - half, column + half, row + half, colour)
        self.outline(column - half - 1, row - half - 1, column + half + 1, row + half + 1, BLACK)

    def draw(self, marker_size):
        x0, y0, x1, y1 = self.area
        for name, (master, x, y, w, h) in cells.items():
            if name in marked or filler.match(master) or x > x1 or y > y1 or x + w < x0 or y + h < y0:
                continue
            left, bottom = self.at(x, y)
            right, top = self.at(x + w, y + h)
            self.block(left, top, right, bottom, DARK if master in blocks else GREY)
        for layer in used_layers:
            for wire_layer, start, end in wires:
                if wire_layer == layer:
                    self.line(self.at(*start), self.at(*end), LAYER_COLOURS[layer], 2)
        for name in sorted(path_cells):
            self.marker(name, ECO_COLOUR if name in eco else PATH_COLOUR, marker_size)
        for name in answers:
            self.marker(name, ANSWER_COLOUR, marker_size)
        self.marker(r0, REGISTER_COLOUR, marker_size + 2)
        self.marker(r1, REGISTER_COLOUR, marker_size + 2)
        column, row = self.at(*pin_position)
        self.block(column, row - 4, column + 6, row + 4, PIN_COLOUR)
        self.outline(column, row - 4, column + 6, row + 4, BLACK)
        column, row = self.centre(start_r0, start_cells)
        reach = marker_size + 5
        self.outline(column - reach, row - reach, column + reach, row + reach, START_COLOUR, 2, 3)

    def scale_bar(self, length, corner):
        """Scale bar in a white box whose top right corner is at corner."""
        text = f"{length:g} um"
        bar = int(length * self.scale)
        right, top = corner
        left, bottom = right - max(bar, text_size(text)[0]) - 12, top + 36
        self.block(left, top, right, bottom, WHITE)
        self.outline(left, top, right, bottom, BLACK)
        self.block(left + 6, top + 8, left + 6 + bar, top + 11, BLACK)
        self.block(left + 6, top + 5, left + 6, top + 14, BLACK)
        self.block(left + 6 + bar, top + 5, left + 6 + bar, top + 14, BLACK)
        self.write(left + 6, top + 17, text)

    def frame(self, area, tag):
        left, bottom = self.at(area[0], area[1])
        right, top = self.at(area[2], area[3])
        self.outline(left, top, right, bottom, BLACK, 2, 4)
        self.label(right + 6, top - 2, tag, (right, top))


# whole path: the die's south-west corner to the far side of the path
points = [pin_position] + [point for _, a, b in wires for point in (a, b)]
for name in marked:
    master, x, y, w, h = cells[name]
    points += [(x, y), (x + w, y + h)]
margin = 6.0
whole_area = (die[0], die[1], min(die[2], max(p[0] for p in points) + margin), min(die[3], max(p[1] for p in points) + margin))
whole = View(whole_area, args.scale)

# close-ups of the two ends: the pin and the pin registers, and the answer registers with the cells before them
def end_area(names, extra_top):
    boxes = [cells[name] for name in names]
    return (max(die[0], min(box[1] for box in boxes) - 3), max(die[1], min(box[2] for box in boxes) - 3),
            min(die[2], max(box[1] + box[3] for box in boxes) + 3),
            min(die[3], max(box[2] + box[4] for box in boxes) + 3 + extra_top))


span = whole_area[3] - whole_area[1]
south_top = max(pin_position[1], cells[r0][2], cells[r1][2]) + 3
north_bottom = min(cells[name][2] for name in answers) - 6
south_names = [name for name in marked if cells[name][2] <= south_top]
north_names = [name for name in marked if cells[name][2] >= north_bottom]
south_area = end_area(south_names, 7)
south_area = (whole_area[0], whole_area[1], south_area[2], south_area[3])
north_area = end_area(north_names, 5)
inset_width = 600
north = View(north_area, min(12.0, inset_width / (north_area[2] - north_area[0])))
south = View(south_area, min(12.0, inset_width / (south_area[2] - south_area[0])))
for view, size in ((whole, 4), (north, 6), (south, 6)):
    view.draw(size)

# labels
column, row = south.at(*pin_position)
south.label(column + 40, row - 50, f"{args.pin} pin", (column + 3, row - 4))
column, row = south.centre(r0)
south.label(column + 60, row - 22, "r0", (column + 4, row - 3))
column, row = south.centre(start_r0, start_cells)
south.label(column + 10, row + 45, "release 1.2 cut-off r0", (column + 8, row + 8))
column, row = south.centre(r1)
south.label(column - 40, row - 70, "r1, release 1.3 cut-off", (column, row - 5))
answer_pixels = [north.centre(name) for name in answers]
column = sum(pixel[0] for pixel in answer_pixels) // len(answer_pixels)
row = min(pixel[1] for pixel in answer_pixels)
north.label(column - 200, 4, f"{len(answers)} answer registers", (column, row - 4))
column, row = north.centre(min(north_names, key=lambda name: cells[name][2]))
north.label(column - 150, north.height - 22, "from r1", (column - 2, row + 2))
column, row = whole.centre(r1)
whole.label(column + 20, row - 60, "r1", (column + 2, row - 4))
whole.frame(north_area, "A")
whole.frame(south_area, "B")

# scale bars
whole.scale_bar(50, (whole.width - 8, whole.height // 2))
north.scale_bar(10, (north.width - 4, 3))
south.scale_bar(10, (south.width - 4, 3))

# page: the whole path on the left, the close-ups and the legend on the right
gap = 16
right_column = whole.width + gap
page_width = right_column + max(north.width, south.width, 560) + 8
heading = 22
legend_top = heading + north.height + heading + south.height + 24
page = Canvas(page_width, max(whole.height, legend_top + 300))
page.paste(whole, 0, 0)
page.outline(0, 0, whole.width - 1, whole.height - 1, BLACK)
row = 4
page.write(right_column, row, "A  bridge end")
page.paste(north, right_column, row + heading - 4)
page.outline(right_column, row + heading - 4, right_column + north.width - 1, row + heading - 5 + north.height, BLACK)
row += heading + north.height + 4
page.write(right_column, row, "B  south-west corner")
page.paste(south, right_column, row + heading - 4)
page.outline(right_column, row + heading - 4, right_column + south.width - 1, row + heading - 5 + south.height, BLACK)
row += heading + south.height + 12

# legend
page.write(right_column, row, f"Release 1.3 cut-off path, {args.pin} to the load bridge")
row += 24
entries = [
    ("pin", PIN_COLOUR, f"{args.pin} pin"),
    ("box", REGISTER_COLOUR, "r0, r1 (pin_reset_q)"),
    ("dash", START_COLOUR, "release 1.2 cut-off r0"),
    ("box", ECO_COLOUR, "ECO cell on the path"),
    ("box", PATH_COLOUR, "other cell on the path"),
    ("box", ANSWER_COLOUR, "answer register"),
    ("fill", GREY, "other cell"),
    ("fill", DARK, "macro or partition"),
] + [("wire", LAYER_COLOURS[layer], f"{layer} wire") for layer in used_layers]
per_column = (len(entries) + 1) // 2
for index, (kind, colour, string) in enumerate(entries):
    column = right_column + (index // per_column) * 290
    entry_row = row + (index % per_column) * 20
    if kind == "dash":
        page.outline(column, entry_row, column + 16, entry_row + 12, colour, 2, 3)
    elif kind == "wire":
        page.block(column, entry_row + 5, column + 16, entry_row + 7, colour)
    else:
        page.block(column + 2, entry_row + 1, column + 14, entry_row + 11, colour)
        if kind != "fill":
            page.outline(column + 1, entry_row, column + 15, entry_row + 12, BLACK)
    page.write(column + 26, entry_row - 1, string)
row += per_column * 20 + 12
ecos_on_path = len(path_cells & eco)
for string in (f"{len(cutoff_cells)} cells from r1 to the answer registers",
               f"{len(path_cells)} cells from the pin, {ecos_on_path} of them ECO cells",
               f"{len(path_nets)} nets, {wire_length:.0f} um of wire, {len(path_nets & changed)} routed by the ECO",
               "layout " + os.path.join(*os.path.normpath(args.layout).split(os.sep)[-4:])):
    page.write(right_column, row, string)
    row += 18
if row > page.height:
    fail("legend runs off the page")

raw = b"".join(b"\x00" + bytes(pixels) for pixels in page.pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", page.width, page.height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(args.out, "wb").write(png)
print(f"cutoff picture: {len(path_cells)} path cells ({ecos_on_path} ECO, {len(cutoff_cells)} from r1), "
      f"{len(path_nets)} nets, {wire_length:.1f} um wire, whole path {whole_area[2] - whole_area[0]:.1f} x {span:.1f} um, "
      f"{page.width} x {page.height} px, {len(png)} bytes")
