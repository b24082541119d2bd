#!/usr/bin/env python3
"""Share of the M7 tracks over a routed level that carry no wire, via, pin or cell of its own."""
import argparse
import bisect
import fractions
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STATEMENTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
TOKEN = re.compile(r"[()]|[^\s()]+")


class Unparsed(Exception):
    pass


def rect_patches(def_file, layer):
    """RECT patches on the layer in the NETS section, as (net, x1, y1, x2, y2)."""
    patches = []
    inside = False
    net = None
    current_layer = None
    point = None
    with open(def_file) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                inside = re.match(r"^NETS\s+\d+", line) is not None
                continue
            if line.startswith("END NETS"):
                return patches
            tokens = TOKEN.findall(line)
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "-" and index + 1 < len(tokens):
                    net = tokens[index + 1]
                    current_layer = None
                    point = None
                    index += 2
                    continue
                if token == ";":
                    current_layer = None
                    point = None
                elif token == "+":
                    if index + 1 < len(tokens) and tokens[index + 1] in STATEMENTS:
                        index += 1
                        continue
                    current_layer = None
                elif token in STATEMENTS:
                    if index + 1 >= len(tokens):
                        raise Unparsed(f"line {number}: no layer after {token}")
                    current_layer = tokens[index + 1]
                    point = None
                    index += 2
                    continue
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                    continue
                elif token == "(" and current_layer is not None:
                    close = tokens.index(")", index) if ")" in tokens[index:] else -1
                    if close < 0:
                        raise Unparsed(f"line {number}: a point runs past the line")
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise Unparsed(f"line {number}: point {values}")
                    x = point[0] if values[0] == "*" and point else values[0]
                    y = point[1] if values[1] == "*" and point else values[1]
                    try:
                        point = (int(x), int(y))
                    except ValueError:
                        raise Unparsed(f"line {number}: point {values}")
                    index = close + 1
                    continue
                elif token == "RECT" and current_layer is not None:
                    values = tokens[index + 1:index + 7]
                    if point is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                        raise Unparsed(f"line {number}: RECT without a point or with {values}")
                    if current_layer == layer:
                        try:
                            x1, y1, x2, y2 = map(int, values[1:5])
                        except ValueError:
                            raise Unparsed(f"line {number}: RECT {values}")
                        patches.append((net, point[0] + min(x1, x2), point[1] + min(y1, y2),
                                        point[0] + max(x1, x2), point[1] + max(y1, y2)))
                    index += 7
                    continue
                index += 1
    raise Unparsed("no complete NETS section")


def stale(def_file):
    """A DEF written before the database beside it no longer shows that database."""
    database = os.path.splitext(def_file)[0] + ".odb"
    if os.path.isfile(database) and os.path.getmtime(database) > os.path.getmtime(def_file):
        return f"{def_file} is older than {os.path.basename(database)}; write it again from the database"
    return ""


def read_lines(output, figures):
    for line in output.splitlines():
        if not line.startswith("MEASURE "):
            continue
        key, *values = line.split()[1:]
        if key == "error":
            figures["error"] = " ".join(values)
        elif key == "shape":
            if len(values) != 6:
                raise ValueError(line)
            figures["shapes"].append((values[0], values[1], *map(int, values[2:])))
        elif key == "blockage":
            figures["blockages"].append(tuple(map(int, values)))
        elif key == "spacing":
            figures["spacing"].append(tuple(map(int, values)))
        elif key == "layer":
            figures["layer"] = (values[0], values[1], int(values[2]), int(values[3]))
        elif key in ("pattern_x", "pattern_y"):
            origin, count, step = map(int, values)
            tracks = figures.setdefault("tracks_" + key[-1], set())
            tracks.update(origin + index * step for index in range(count))
        elif key in ("dbu", "routed", "spacing_to"):
            figures[key] = int(values[0])
        elif key == "shapes":
            figures["count"] = int(values[0])
        elif key == "die":
            figures[key] = tuple(map(int, values))
        elif key == "end":
            figures["end"] = True


def measure(def_file, lefs, layer, threads):
    for path in lefs + [def_file]:
        if not os.path.isfile(path):
            return None, f"no file {path}"
    if stale(def_file):
        return None, stale(def_file)
    environment = dict(os.environ, MEASURE_DEF=def_file, MEASURE_LEFS=" ".join(lefs), MEASURE_LAYER=layer)
    command = ["openroad", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(ROOT, "scripts", "check_m7.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    figures = {"shapes": [], "blockages": [], "spacing": []}
    try:
        read_lines(result.stdout, figures)
    except (ValueError, IndexError) as error:
        return None, f"unreadable MEASURE line: {error}"
    if "error" in figures:
        return None, figures["error"]
    missing = [key for key in ("dbu", "die", "layer", "routed", "spacing_to", "count", "end") if key not in figures]
    if result.returncode != 0 or missing or not figures["spacing"]:
        tail = " | ".join(result.stdout.splitlines()[-3:] + result.stderr.splitlines()[-3:])
        return None, f"OpenROAD exit {result.returncode}, missing {missing}: {tail}"
    if figures["count"] != len(figures["shapes"]):
        return None, f"OpenROAD gave {figures['count']} shapes, {len(figures['shapes'])} were read"
    return figures, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--share", default="1/3", help="least share of the tracks left free")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    share = fractions.Fraction(arguments.share)

    figures, reason = measure(arguments.def_file, arguments.lefs, arguments.layer, arguments.threads)
    if figures is None:
        print(f"FAIL inputs: {reason}")
        return 1
    try:
        patches = rect_patches(arguments.def_file, arguments.layer)
    except (OSError, Unparsed) as error:
        print(f"FAIL inputs: RECT patches of {arguments.def_file}: {error}")
        return 1
    shapes = figures["shapes"] + [("patch", net, *box) for net, *box in patches]

    name, direction, width, _ = figures["layer"]
    if direction not in ("VERTICAL", "HORIZONTAL"):
        print(f"FAIL inputs: {name} has direction {direction}")
        return 1
    vertical = direction == "VERTICAL"
    tracks = sorted(figures.get("tracks_x" if vertical else "tracks_y", ()))
    if not tracks:
        print(f"FAIL inputs: no {'vertical' if vertical else 'horizontal'} tracks on {name}")
        return 1

    def spacing_for(shape_width):
        if shape_width > figures["spacing_to"]:
            raise Unparsed(f"no spacing known for a shape {shape_width} wide")
        return [spacing for start, spacing in figures["spacing"] if start <= shape_width][-1]

    # tracks in use
    # A track is in use when a wire of the layer's width on it would touch a
    # shape of the level or stand closer to it than the spacing rule allows.
    used = bytearray(len(tracks))
    by_kind = {}
    owners = {}
    half = width / 2
    try:
        for kind, owner, x1, y1, x2, y2 in shapes:
            low, high = (x1, x2) if vertical else (y1, y2)
            reach = half + spacing_for(min(x2 - x1, y2 - y1))
            first = bisect.bisect_right(tracks, low - reach)
            last = bisect.bisect_left(tracks, high + reach)
            marks = by_kind.setdefault(kind, bytearray(len(tracks)))
            for index in range(first, last):
                used[index] = 1
                marks[index] = 1
                owners.setdefault(index, owner)
    except Unparsed as error:
        print(f"FAIL inputs: {error}")
        return 1

    free = len(tracks) - sum(used)
    needed = -(-len(tracks) * share.numerator // share.denominator)
    kinds = ", ".join(f"{kind} {sum(marks)}" for kind, marks in sorted(by_kind.items()))
    print(f"INFO shapes on {name}: {len(shapes)} ({len(patches)} RECT patches), tracks in use by kind: {kinds or 'none'}")

    # keep-free pattern
    x1, y1, x2, y2 = figures["die"]
    full = [box for box in figures["blockages"]
            if ((box[1] <= y1 and box[3] >= y2) if vertical else (box[0] <= x1 and box[2] >= x2))]
    under = [index for index, track in enumerate(tracks)
             if any((box[0] if vertical else box[1]) <= track <= (box[2] if vertical else box[3]) for box in full)]
    intruded = [index for index in under if used[index]]
    print(f"INFO keep-free pattern: {len(under)} tracks under {len(full)} full-length {name} blockages,"
          f" {len(intruded)} of them in use"
          + (f" (first at {tracks[intruded[0]] / figures['dbu']:g} um by {owners[intruded[0]]})" if intruded else ""))

    ok = free >= needed
    print(f"{'PASS' if ok else 'FAIL'} {name} reservation: {free} of {len(tracks)} tracks are clear of the level's"
          f" wires, vias, pins and cells, at least {needed} ({share}) must be")
    if figures["routed"] == 0:
        print(f"FAIL routed: no signal net of {arguments.def_file} has wires, so the count covers supplies only")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
