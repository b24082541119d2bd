#!/usr/bin/env python3
"""Keep one definition of every cell in a merged GDS.

The merge reads the kit cells and vias once from the kit or the level's DEF and again from a partition's GDS, and
the reader adds the second copy to the cell of the same name. A cell with duplicates that are not a whole second
copy has two different definitions under one name, which fails.
"""

import argparse
import sys
from collections import Counter, defaultdict

import klayout.db as db


def shape_key(shape):
    return shape.to_s()


def instance_key(instance):
    return instance.cell_index, str(instance.cell_inst)


def doubled_content(layout, cell):
    """Per layer the shape keys and the instance keys of a cell, or None where the cell was read once."""
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size() % 2:
            return None
        if shapes.size():
            layers[index] = shapes
    if cell.child_instances() % 2 or (not layers and not cell.child_instances()):
        return None
    keys = {index: Counter(shape_key(shape) for shape in shapes.each()) for index, shapes in layers.items()}
    instances = Counter(instance_key(instance) for instance in cell.each_inst())
    counts = [count for counter in list(keys.values()) + [instances] for count in counter.values()]
    if all(count == 1 for count in counts):
        return None
    return keys, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {args.gds}: {len(tops)} top cells")
    top = tops[0]

    errors = 0
    cleaned = 0
    removed = 0
    for cell in layout.each_cell():
        # The top cell comes from the DEF alone; its wires are not compared.
        if cell.cell_index() == top.cell_index():
            continue
        content = doubled_content(layout, cell)
        if content is None:
            continue
        keys, instances = content
        odd = [key for counter in list(keys.values()) + [instances] for key, count in counter.items() if count % 2]
        if odd:
            print(f"FAIL cell {cell.name}: two different definitions under one name, such as {odd[0]}")
            errors += 1
            continue

        # drop every second copy
        for index, counter in keys.items():
            seen = defaultdict(int)
            unique = db.Shapes()
            for shape in cell.shapes(index).each():
                key = shape_key(shape)
                seen[key] += 1
                if seen[key] <= counter[key] // 2:
                    unique.insert(shape)
            removed += cell.shapes(index).size() - unique.size()
            cell.clear(index)
            cell.shapes(index).insert(unique)
        seen = defaultdict(int)
        extra = []
        for instance in cell.each_inst():
            key = instance_key(instance)
            seen[key] += 1
            if seen[key] > instances[key] // 2:
                extra.append(instance)
        for instance in extra:
            instance.delete()
        removed += len(extra)
        cleaned += 1

    if errors:
        print(f"gds cells {args.gds}: FAIL ({errors} items)")
        return 1
    layout.write(args.out)
    print(f"gds cells {args.out}: {cleaned} of {layout.cells()} cells held a second copy, {removed} shapes and "
          f"instances removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
