#!/usr/bin/env python3
"""Check a block's abstract LEF against its GDS, and the partitions merged into that GDS.

Compared: the outline with the die-area shape, every pin's name, layer and rectangle with the GDS pin shapes and
labels, and the layers that the LEF names with the layers that the GDS uses. With --partition, the GDS must hold
the named cell the given number of times, with the same shapes on every layer as the partition's own GDS. Every
line that the LEF reader does not know fails the check.
Every LEF shape and every flattened GDS shape must lie inside the die, and every cell must be defined once.
"""

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

# Threshold-voltage layers of the abstract, by the name of their drawn layer in the kit's layer properties. RVT is
# the kit's default threshold and has no drawn layer, so its obstructions have nothing to be compared with.
THRESHOLD_LAYERS = {"LVTN": "LVT", "LVTP": "LVT", "SLVTN": "SLVT", "SLVTP": "SLVT", "RVTN": None, "RVTP": None}


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        print(f"FAIL {text}")

    def info(self, text):
        print(f"INFO {text}")


def parse_lef(path, check):
    """Outline, pins and obstructions of the one macro, in nm."""
    macro = None
    pins = {}
    obstructions = defaultdict(list)
    state = ["top"]
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = state[-1]
        keyword = words[0]

        def unknown():
            check.fail(f"{path}:{number}: unparsed line in {where}: {raw.strip()}")

        if where == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                state.append("units")
            elif keyword == "MACRO" and macro is None:
                macro = {"name": words[1], "origin": (0, 0), "size": None}
                state.append("macro")
            elif line == "END LIBRARY":
                state.append("done")
            else:
                unknown()
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                continue
            if line == "END UNITS":
                state.pop()
            else:
                unknown()
        elif where == "macro":
            if keyword in ("CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "FOREIGN":
                if len(words) >= 4 and (float(words[2]), float(words[3])) != (0.0, 0.0):
                    check.fail(f"{path}:{number}: FOREIGN offset {words[2]} {words[3]}")
            elif keyword == "ORIGIN":
                macro["origin"] = (nm(words[1]), nm(words[2]))
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                if pin["name"] in pins:
                    check.fail(f"{path}:{number}: pin {pin['name']} given twice")
                pins[pin["name"]] = pin
                state.append("pin")
            elif line == "OBS":
                layer = None
                state.append("obs")
            elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
                state.pop()
            else:
                unknown()
        elif where == "pin":
            if keyword in ("DIRECTION", "SHAPE"):
                continue
            if keyword == "USE":
                pin["use"] = words[1]
            elif line == "PORT":
                layer = None
                state.append("port")
            elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                state.pop()
            else:
                unknown()
        elif where in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                rect = tuple(nm(word) for word in words[1:])
                if where == "port":
                    pin["rects"].append((layer, rect))
                else:
                    obstructions[layer].append(rect)
            elif line == "END":
                state.pop()
            else:
                unknown()
        else:
            unknown()
    if macro is None or macro["size"] is None:
        check.fail(f"{path}: no macro with a SIZE")
        return None, pins, obstructions
    if state != ["top", "done"]:
        check.fail(f"{path}: ends inside {state[-1]}")
    return macro, pins, obstructions


def nm(text):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise SystemExit(f"FAIL not a number: {text}")


def layer_numbers(lyt, lyp):
    """Layer names of the kit's stream map and drawn-layer names of its layer properties."""
    text = open(lyt).read()
    numbers = {}
    for block in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", block):
            numbers[name] = (int(layer), int(datatype))
    drawn = {}
    for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>", open(lyp).read()):
        drawn[name] = (int(layer), int(datatype))
    return numbers, drawn


def box_nm(box, dbu):
    return tuple(round(value * dbu * 1000) for value in (box.left, box.bottom, box.right, box.top))


def beyond(inner, outer):
    return max(outer[0] - inner[0], outer[1] - inner[1], inner[2] - outer[2], inner[3] - outer[3])


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--partition", action="append", default=[], help="CELL=GDS:COUNT")
    args = parser.parse_args()
    check = Check()

    macro, pins, obstructions = parse_lef(args.lef, check)
    numbers, drawn = layer_numbers(args.lyt, args.lyp)
    if "DIEAREA" not in numbers:
        check.fail(f"{args.lyt}: no DIEAREA layer in the stream map")
    if macro is None or check.failures:
        print(f"layout {args.lef}: FAIL ({check.failures} items)")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro["name"]]:
        check.fail(f"{args.gds}: top cells {tops}, the LEF's macro is {macro['name']}")
        print(f"layout {args.lef}: FAIL ({check.failures} items)")
        return 1
    top = layout.top_cell()

    def shapes(number):
        index = layout.find_layer(*number)
        if index is None:
            return []
        return list(top.shapes(index).each())

    # outline
    width, height = macro["size"]
    x0, y0 = macro["origin"]
    die = [shape for shape in shapes(numbers["DIEAREA"]) if not shape.is_text()]
    if len(die) != 1:
        check.fail(f"die area: {len(die)} shapes on {numbers['DIEAREA']}, one expected")
    else:
        found = box_nm(die[0].bbox(), dbu)
        expected = (-x0, -y0, width - x0, height - y0)
        if found != expected:
            check.fail(f"die area: GDS {found} nm, LEF {expected} nm")
        else:
            print(f"PASS die {width / 1000:.3f} x {height / 1000:.3f} um in both")

    # shapes inside the outline
    outline = (-x0, -y0, width - x0, height - y0)
    before = check.failures
    for pin in pins.values():
        for layer, rect in pin["rects"]:
            if beyond(rect, outline) > 0:
                check.fail(f"LEF pin {pin['name']}: {layer} {rect} nm lies {beyond(rect, outline)} nm past the outline")
    for layer, rects in sorted(obstructions.items()):
        found = [(beyond(rect, outline), rect) for rect in rects if beyond(rect, outline) > 0]
        if found:
            over, rect = max(found)
            check.fail(f"LEF {layer}: {len(found)} obstructions past the outline, up to {over} nm, such as {rect} nm")
    names = {number: name for name, number in numbers.items()}
    die_box = db.Box(*(round(value / 1000 / dbu) for value in outline))
    reach = top.bbox().enlarged(1, 1) + die_box.enlarged(1, 1)
    sides = [db.Box(reach.left, reach.bottom, die_box.left - 1, reach.top),
             db.Box(die_box.right + 1, reach.bottom, reach.right, reach.top),
             db.Box(reach.left, reach.bottom, reach.right, die_box.bottom - 1),
             db.Box(reach.left, die_box.top + 1, reach.right, reach.top)]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        extent = top.bbox(index)
        if extent.empty() or die_box.contains(extent.p1) and die_box.contains(extent.p2):
            continue
        found = {}
        for side in sides:
            shape = top.begin_shapes_rec_touching(index, side)
            while not shape.at_end():
                box = shape.shape().bbox().transformed(shape.trans())
                found[(shape.cell().name, str(box))] = (beyond(box_nm(box, dbu), outline), shape.cell().name,
                                                        box_nm(box, dbu))
                shape.next()
        cells = sorted({cell for _, cell, _ in found.values()})
        over, cell, box = max(found.values())
        layer = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        check.fail(f"GDS {layer}: {len(found)} shapes past the die, up to {over} nm, in {len(cells)} cells "
                   f"({' '.join(cells[:4])}{' ...' if len(cells) > 4 else ''}), such as {box} nm in {cell}")
    if check.failures == before:
        print(f"PASS outline: every LEF shape and every GDS shape, flattened, inside the die")

    # pins
    before = check.failures
    pin_shapes = defaultdict(list)
    labels = defaultdict(list)
    for name, (layer, datatype) in numbers.items():
        if name.endswith(".PIN"):
            pin_shapes[name[:-4]] = [box_nm(shape.bbox(), dbu) for shape in shapes((layer, datatype))
                                     if not shape.is_text()]
        elif name.endswith(".LABEL"):
            labels[name[:-6]] = [(shape.text.string, round(shape.text.x * dbu * 1000), round(shape.text.y * dbu * 1000))
                                 for shape in shapes((layer, datatype)) if shape.is_text()]
    matched = defaultdict(set)
    counts = defaultdict(int)
    for pin in pins.values():
        if not pin["rects"]:
            check.fail(f"pin {pin['name']}: no shape in the LEF")
            continue
        power = pin["use"] in ("POWER", "GROUND")
        labelled = False
        for layer, rect in pin["rects"]:
            counts[layer] += 1
            if layer not in pin_shapes:
                check.fail(f"pin {pin['name']}: layer {layer} has no pin layer in the stream map")
                continue
            found = [index for index, shape in enumerate(pin_shapes[layer])
                     if (contains(shape, rect) if power else shape == rect)]
            if not found:
                check.fail(f"pin {pin['name']}: LEF {layer} {rect} nm has no pin shape in the GDS")
                continue
            matched[layer].update(found)
            for index in found:
                shape = pin_shapes[layer][index]
                if any(text == pin["name"] and contains(shape, (x, y, x, y)) for text, x, y in labels[layer]):
                    labelled = True
        if not labelled:
            check.fail(f"pin {pin['name']}: no GDS label of that name on its pin shapes")
    for layer, boxes in pin_shapes.items():
        loose = [box for index, box in enumerate(boxes) if index not in matched[layer]]
        if loose:
            check.fail(f"{layer}: {len(loose)} GDS pin shapes that no LEF pin has, such as {loose[0]} nm")
    names = set(pins)
    for layer, entries in labels.items():
        for text, x, y in entries:
            if text not in names:
                check.fail(f"{layer}: GDS label {text} at ({x}, {y}) nm names no LEF pin")
            elif not any(rect_layer == layer and contains(rect, (x, y, x, y)) or
                         (pins[text]["use"] in ("POWER", "GROUND") and rect_layer == layer)
                         for rect_layer, rect in pins[text]["rects"]):
                check.fail(f"{layer}: GDS label {text} at ({x}, {y}) nm lies outside the LEF pin")
    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    if check.failures == before:
        print(f"PASS pins: {signal} signal and {len(pins) - signal} supply pins, names, layers and shapes, by layer "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))
    check.info("supply straps are matched by position; only the labelled strap of each net is checked by name")

    # layers
    before = check.failures
    lef_layers = set(obstructions) | {layer for pin in pins.values() for layer, _ in pin["rects"]}
    metals = sorted({name for name in numbers if re.fullmatch(r"M\d+", name)}, key=lambda name: int(name[1:]))
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            used[(info.layer, info.datatype)] = index
    for metal in metals:
        in_gds = numbers[metal] in used
        in_lef = metal in lef_layers
        if in_gds != in_lef:
            check.fail(f"layer {metal}: {'used' if in_gds else 'unused'} in the GDS, "
                       f"{'named' if in_lef else 'not named'} in the LEF")
    for layer in sorted(lef_layers):
        if layer in metals:
            continue
        if layer not in THRESHOLD_LAYERS:
            check.fail(f"layer {layer} of the LEF has no counterpart in the kit's stream map")
            continue
        flavour = THRESHOLD_LAYERS[layer]
        if flavour is None:
            check.info(f"layer {layer}: RVT has no drawn layer, not compared")
            continue
        if flavour not in drawn:
            check.fail(f"layer {layer}: no {flavour} drawn layer in {args.lyp}")
        elif drawn[flavour] not in used:
            check.fail(f"layer {layer}: named in the LEF, {flavour} {drawn[flavour]} unused in the GDS")
    for flavour in sorted(set(value for value in THRESHOLD_LAYERS.values() if value)):
        if flavour in drawn and drawn[flavour] in used and \
                not any(THRESHOLD_LAYERS.get(layer) == flavour for layer in lef_layers):
            check.fail(f"layer {flavour} {drawn[flavour]}: used in the GDS, no obstruction in the LEF")
    if check.failures == before:
        print(f"PASS layers: the LEF's {' '.join(sorted(lef_layers))} against the GDS")
    others = sorted(number for number in used if number not in set(numbers.values()) and
                    number not in {drawn.get(value) for value in THRESHOLD_LAYERS.values() if value})
    cuts = sorted(name for name, number in numbers.items() if re.fullmatch(r"V\d+", name) and number in used)
    check.info(f"cut layers in the GDS, which the abstract does not carry: {' '.join(cuts)}")
    check.info(f"device and marker layers in the GDS, which no abstract describes: "
               f"{' '.join(f'{a}/{b}' for a, b in others)}")

    # obstruction cover, for the record
    die_area = width * height
    for metal in metals:
        if metal not in obstructions or numbers[metal] not in used:
            continue
        blocked = db.Region()
        for rect in obstructions[metal]:
            blocked.insert(db.Box(*(round(value / 1000 / dbu) for value in rect)))
        drawn_region = db.Region(top.begin_shapes_rec(used[numbers[metal]]))
        drawn_area = drawn_region.merged().area() * (dbu * 1000) ** 2
        check.info(f"{metal}: LEF obstructions cover {blocked.merged().area() * (dbu * 1000) ** 2 / die_area:.1%} "
                   f"of the die, GDS shapes {drawn_area / die_area:.1%}")

    # merged partitions
    for entry in args.partition:
        match = re.fullmatch(r"([^=]+)=(.+):(\d+)", entry)
        if not match:
            check.fail(f"--partition {entry}: not CELL=GDS:COUNT")
            continue
        name, path, count = match.group(1), match.group(2), int(match.group(3))
        cell = layout.cell(name)
        if cell is None:
            check.fail(f"partition {name}: no such cell in {args.gds}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if placed != count:
            check.fail(f"partition {name}: placed {placed} times in the top, {count} expected")
        own = db.Layout()
        own.read(path)
        own_tops = [item.name for item in own.top_cells()]
        if own_tops != [name]:
            check.fail(f"partition {name}: {path} has top cells {own_tops}")
            continue
        own_top = own.top_cell()

        # Cells are compared by name, each layer by its geometry, so that a shape drawn twice still matches.
        differing = []
        doubled = 0
        doubled_cells = 0
        for own_cell in own.each_cell():
            merged_cell = layout.cell(own_cell.name)
            if merged_cell is None:
                differing.append(f"cell {own_cell.name} is missing")
                continue
            extra = 0
            for own_index in own.layer_indexes():
                info = own.get_info(own_index)
                merged_index = layout.find_layer(info.layer, info.datatype)
                own_shapes = own_cell.shapes(own_index)
                merged_shapes = merged_cell.shapes(merged_index) if merged_index is not None else None
                own_count = own_shapes.size()
                merged_count = merged_shapes.size() if merged_shapes is not None else 0
                if own_count == 0 and merged_count == 0:
                    continue
                own_geometry = db.Region(own_shapes)
                merged_geometry = db.Region(merged_shapes) if merged_shapes is not None else db.Region()
                own_texts = sorted((shape.text.string, shape.text.x, shape.text.y) for shape in own_shapes.each()
                                   if shape.is_text())
                merged_texts = sorted((shape.text.string, shape.text.x, shape.text.y)
                                      for shape in merged_shapes.each() if shape.is_text()) if merged_shapes else []
                if not (own_geometry ^ merged_geometry).is_empty() or sorted(set(own_texts)) != sorted(set(merged_texts)):
                    differing.append(f"cell {own_cell.name} layer {info.layer}/{info.datatype}")
                extra += max(0, merged_count - own_count)
            own_instances = sorted((own.cell(item.cell_index).name, str(item.trans)) for item in own_cell.each_inst())
            merged_instances = sorted((layout.cell(item.cell_index).name, str(item.trans))
                                      for item in merged_cell.each_inst())
            if own_instances != merged_instances:
                differing.append(f"cell {own_cell.name}: {len(merged_instances)} instances, "
                                 f"{len(own_instances)} in its own GDS")
            if extra:
                doubled += extra
                doubled_cells += 1
        if cell.child_cells() == 0:
            differing.append(f"cell {name} is empty")
        if differing:
            check.fail(f"partition {name}: {len(differing)} differences from {path}, such as {differing[0]}")
        else:
            print(f"PASS partition {name}: placed {placed} times, {own.cells()} cells with the geometry of its own GDS")
        if doubled:
            check.info(f"partition {name}: {doubled_cells} of {own.cells()} cells hold {doubled} shapes twice, "
                       "each on top of its copy; the merge read these cells from the kit and from the partition")

    # one definition of every cell
    # A cell read twice by a merge keeps its name and holds its whole content twice, each shape on top of its copy.
    # The kit's own cells hold a few such shapes, so only a cell whose every shape and instance lies twice fails. A
    # renamed second copy keeps its content under a new name.
    before = check.failures
    base_names = defaultdict(list)
    fingerprints = defaultdict(list)
    for cell in layout.each_cell():
        base_names[re.sub(r"\$\d+$", "", cell.name)].append(cell.name)
        content = hashlib.sha256()
        counts = Counter()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys = Counter(shape.to_s() for shape in cell.shapes(index).each())
            counts.update(keys.values())
            if keys:
                content.update(repr(((info.layer, info.datatype), sorted(keys.elements()))).encode())
        instances = Counter((layout.cell(item.cell_index).name, str(item.cell_inst)) for item in cell.each_inst())
        counts.update(instances.values())
        content.update(repr(sorted(instances.elements())).encode())
        if counts and all(count % 2 == 0 for count in counts):
            total = sum(count * times for count, times in counts.items())
            check.fail(f"cell {cell.name}: defined twice, each of its {total // 2} shapes and instances "
                       "on top of its copy")
        if not cell.is_empty():
            fingerprints[content.hexdigest()].append(cell.name)
    for base, found in sorted(base_names.items()):
        if len(found) > 1:
            check.fail(f"cell {base}: defined {len(found)} times, as {' '.join(sorted(found))}")
    for found in fingerprints.values():
        if len(found) > 1:
            check.fail(f"cells {' '.join(sorted(found))}: identical content under {len(found)} names")
    if check.failures == before:
        print(f"PASS cells: {layout.cells()} cells, each defined once")

    verdict = "PASS" if check.failures == 0 else f"FAIL ({check.failures} items)"
    print(f"layout {macro['name']}: LEF against GDS: {verdict}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
