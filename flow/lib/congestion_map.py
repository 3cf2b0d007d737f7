"""Congestion map of a global route: python3 congestion_map.py REPORT DEF OUT.png [LEF ...]

Red marks level overflow and blue upright overflow, brighter for more
tracks. Fixed macros whose LEF is given are outlined in grey."""

import re
import struct
import sys
import zlib

report, def_file, out_file, *lefs = sys.argv[1:]
width = 1200

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
red = [[0] * width for _ in range(height)]
blue = [[0] * width for _ in range(height)]
outline = [[False] * width for _ in range(height)]


def pixel_box(x0, y0, x1, y1):
    return (max(0, int((x0 - die[0]) * scale)), max(0, int((die[3] - y1) * scale)),
            min(width - 1, int((x1 - die[0]) * scale)), min(height - 1, int((die[3] - y0) * scale)))


pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = "
                     r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
for kind, over, *box in pattern.findall(open(report).read()):
    left, top, right, bottom = pixel_box(*map(float, box))
    plane = red if kind == "Horizontal" else blue
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            plane[row][column] = max(plane[row][column], int(over))

sizes = {}
for lef in lefs:
    for name, w, h in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
        sizes[name] = (float(w), float(h))
for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    left, top, right, bottom = pixel_box(int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
    for column in range(left, right + 1):
        outline[top][column] = outline[bottom][column] = True
    for row in range(top, bottom + 1):
        outline[row][left] = outline[row][right] = True

rows = []
for row in range(height):
    line = bytearray([0])
    for column in range(width):
        r = min(255, 60 + red[row][column] * 12) if red[row][column] else 0
        b = min(255, 60 + blue[row][column] * 12) if blue[row][column] else 0
        if r or b:
            line += bytes((r, 0, b))
        elif outline[row][column]:
            line += bytes((120, 120, 120))
        else:
            line += bytes((255, 255, 255))
    rows.append(bytes(line))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(out_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))
print(f"congestion_map: {out_file}, {width} x {height}")
