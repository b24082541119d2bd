#!/usr/bin/env python3
"""Picture of the ECO's area: start cells grey, the ECO's cells red, the cells it removed blue, macros dark."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="release DEF")
parser.add_argument("--after", required=True, help="ECO'd DEF")
parser.add_argument("--cells", required=True, help="the ECO's cells, one name a line")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = {}
for lef in args.lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    raise SystemExit("eco_picture: no cell sizes in the LEFs")

placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    result = {}
    for line in body.splitlines():
        match = placement.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                raise SystemExit(f"eco_picture: no size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            result[name] = (master, int(x) / units, int(y) / units, width, height)
    if not result:
        raise SystemExit(f"eco_picture: no placed component in {path}")
    return result


filler = re.compile(r"^(FILLER|TAPCELL|DECAP)", re.IGNORECASE)
before = components(args.before)
after = components(args.after)
eco = {line.strip() for line in open(args.cells) if line.strip()}
missing = eco - set(after)
if missing:
    raise SystemExit(f"eco_picture: {len(missing)} ECO cells not in the layout, such as {sorted(missing)[0]}")
removed = {name for name in set(before) - set(after) if not filler.match(before[name][0])}

x0, y0, x1, y1 = args.area
width = int((x1 - x0) * args.scale)
height = int((y1 - y0) * args.scale)
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(box, colour, outline=False):
    left = int((box[0] - x0) * args.scale)
    right = int((box[0] + box[2] - x0) * args.scale)
    bottom = int((box[1] - y0) * args.scale)
    top = int((box[1] + box[3] - y0) * args.scale)
    for row in range(max(bottom, 0), min(top + 1, height)):
        for column in range(max(left, 0), min(right + 1, width)):
            if outline and bottom < row < top and left < column < right:
                continue
            pixels[height - 1 - row][3 * column:3 * column + 3] = colour


for name, (master, x, y, w, h) in after.items():
    if name in eco or filler.match(master):
        continue
    fill((x, y, w, h), b"\x50\x50\x50" if w * h > 100 else b"\xc8\xc8\xc8")
for name in removed:
    master, x, y, w, h = before[name]
    fill((x, y, w, h), b"\x20\x50\xe0", outline=True)
for name in eco:
    master, x, y, w, h = after[name]
    fill((x, y, w, h), b"\xe0\x20\x20")

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(args.out, "wb").write(png)
print(f"eco picture: {len(eco)} ECO cells, {len(removed)} removed, {width} x {height} px")
