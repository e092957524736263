#!/usr/bin/env python3
"""Layout picture of a placed or routed level."""

import argparse
import re
import struct
import zlib

import numpy

COLOURS = {
    "die": (255, 255, 255),
    "partition": (200, 200, 200),
    "memory": (224, 160, 64),
    "flop": (47, 95, 152),
    "gate": (225, 80, 60),
    "logic": (127, 176, 224),
    "frame": (40, 40, 40),
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    placed = []
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            placed.append((name, master, float(x) / units, float(y) / units, orient))
    return die, placed


def category(master):
    if master.startswith("zcal_"):
        return "partition"
    if master.startswith("fake"):
        return "memory"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if any(word in master for word in ("TAP", "FILL", "DECAP")):
        return None
    return "logic"


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lefs)
    die, placed = read_def(arguments.def_file)
    scale = arguments.width / (die[2] - die[0])
    height = max(1, int(round((die[3] - die[1]) * scale)))
    pixels = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
    pixels[:, :] = COLOURS["die"]
    print(f"layout_png: {len(placed)} instances, {arguments.width} x {height} pixels")

    # Paint large objects first so that cells stay visible on top of them
    missing = set()
    boxes = []
    for name, master, x, y, orient in placed:
        kind = category(master)
        if kind is None:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        boxes.append((width * tall, kind, x, y, width, tall))
    if missing:
        raise SystemExit(f"layout_png: no LEF size for {sorted(missing)[:5]}")
    for _, kind, x, y, width, tall in sorted(boxes, reverse=True):
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + width - die[0]) * scale))
        top = height - int((y + tall - die[1]) * scale)
        bottom = max(top + 1, height - int((y - die[1]) * scale))
        pixels[max(top, 0):bottom, max(left, 0):right] = COLOURS[kind]
        if kind in ("partition", "memory"):
            pixels[max(top, 0):bottom, max(left, 0)] = COLOURS["frame"]
            pixels[max(top, 0):bottom, min(right, arguments.width) - 1] = COLOURS["frame"]
            pixels[max(top, 0), max(left, 0):right] = COLOURS["frame"]
            pixels[min(bottom, height) - 1, max(left, 0):right] = COLOURS["frame"]

    # Frame the die
    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = COLOURS["frame"]
    write_png(arguments.png, pixels)
    print(f"layout_png: wrote {arguments.png}")


if __name__ == "__main__":
    main()
