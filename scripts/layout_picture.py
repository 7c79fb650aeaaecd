#!/usr/bin/env python3
"""Layout picture: cell density, macros and pins of a placed database, as a small PNG."""

import struct
import sys
import zlib

SCALE = 3  # pixels per micron
BIN = 2.0  # microns per density bin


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


def main(dump, output):
    die = None
    items = []
    with open(dump) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] in ("macro", "tap", "flop", "logic", "pin"):
                items.append((fields[0], fields[1], [float(value) for value in fields[2:6]]))
            elif fields[0] in ("core", "net"):
                continue
            else:
                sys.exit(f"layout_picture: unparsed line: {line.strip()}")
    if die is None or not items:
        sys.exit("layout_picture: no die or no instances in the dump")

    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    columns = int((die[2] - die[0]) / BIN) + 1
    rows = int((die[3] - die[1]) / BIN) + 1
    flop_area = [0.0] * (columns * rows)
    logic_area = [0.0] * (columns * rows)

    # Add each cell's area to the bin under its centre
    for kind, _, box in items:
        if kind not in ("flop", "logic", "tap"):
            continue
        column = int(((box[0] + box[2]) / 2 - die[0]) / BIN)
        row = int(((box[1] + box[3]) / 2 - die[1]) / BIN)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if kind == "flop":
            flop_area[row * columns + column] += area
        else:
            logic_area[row * columns + column] += area

    # Shade each pixel by its bin's cell density: logic in grey, flops in green
    bin_area = BIN * BIN
    pixels = bytearray(width * height * 3)
    for y in range(height):
        row = int((height - 1 - y) / SCALE / BIN)
        for x in range(width):
            index = row * columns + int(x / SCALE / BIN)
            logic = min(1.0, logic_area[index] / bin_area)
            flop = min(1.0, flop_area[index] / bin_area)
            offset = 3 * (y * width + x)
            pixels[offset] = max(0, int(255 - 230 * logic - 230 * flop))
            pixels[offset + 1] = max(0, int(255 - 230 * logic - 60 * flop))
            pixels[offset + 2] = max(0, int(255 - 230 * logic - 230 * flop))

    # Fill macros: merge banks blue, replay banks red; mark pins in black
    for kind, name, box in items:
        if kind not in ("macro", "pin"):
            continue
        if kind == "macro":
            colour = (200, 60, 60) if "u_replay" in name else (60, 90, 200)
        else:
            colour = (0, 0, 0)
        x0 = max(0, int((box[0] - die[0]) * SCALE))
        x1 = min(width - 1, max(x0, int((box[2] - die[0]) * SCALE)))
        y0 = max(0, height - 1 - int((box[3] - die[1]) * SCALE))
        y1 = min(height - 1, max(y0, height - 1 - int((box[1] - die[1]) * SCALE)))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(colour)

    write_png(output, width, height, pixels)
    print(f"layout_picture: wrote {output} ({width} x {height} pixels, {len(items)} objects)")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DUMP PNG")
    main(sys.argv[1], sys.argv[2])
