#!/usr/bin/env python3
"""Layout picture with cells colored by unit."""

import struct
import sys
import zlib

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (57, 59, 121),
    (173, 73, 74), (99, 121, 57), (206, 109, 189), (140, 162, 82), (231, 186, 82),
    (82, 84, 163), (107, 110, 207), (156, 158, 222), (189, 158, 57), (132, 60, 57),
]
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)
MACRO = (70, 70, 70)
PIN = (0, 0, 0)
OTHER = (200, 200, 200)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    boxes_path, out_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

    die, core, shapes = None, None, []
    with open(boxes_path) as handle:
        for line in handle:
            kind, name, *numbers = line.split()
            box = tuple(float(n) for n in numbers)
            if kind == "die":
                die = box
            elif kind == "core":
                core = box
            else:
                shapes.append((kind, name, box))

    scale = width / (die[2] - die[0])
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, color, least=1):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + least, int((box[2] - die[0]) * scale))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + least, int((die[3] - box[1]) * scale))
        row = bytes(color) * (min(x1, width) - max(x0, 0))
        for y in range(max(y0, 0), min(y1, height)):
            start = (y * width + max(x0, 0)) * 3
            pixels[start:start + len(row)] = row

    fill(core, CORE)
    # Color the units by size, largest first, so the main ones stay apart
    sizes = {}
    for kind, name, _ in shapes:
        if kind == "cell":
            sizes[name] = sizes.get(name, 0) + 1
    units = sorted(sizes, key=lambda unit: -sizes[unit])
    colors = {unit: PALETTE[i % len(PALETTE)] for i, unit in enumerate(units)}
    for kind, name, box in shapes:
        if kind == "cell":
            fill(box, colors[name])
        elif kind == "other":
            fill(box, OTHER)
    for kind, name, box in shapes:
        if kind == "macro":
            fill(box, MACRO)
        elif kind == "pin":
            fill(box, PIN, least=2)

    write_png(out_path, width, height, pixels)
    legend = ", ".join(f"{unit} #{'%02x%02x%02x' % colors[unit]}" for unit in units)
    print(f"layout_image: {out_path}, {width} x {height} px; {legend}")


if __name__ == "__main__":
    main()
