#!/usr/bin/env python3
"""Plot where the FFT lanes' stage 1 and stage 2 registers lie.

Reads the .places file of flow/stage_paths.tcl (cell name, x, y in um) and
writes a PNG of the core: lane 0 red, lane 1 green, lane 2 blue, lane 3 amber
(stage 1 light, stage 2 dark), the framer's registers black and the other
FFT registers grey. Only registers keep their RTL names in the flat netlist,
so logic cells are not drawn.
"""
import argparse
import re
import struct
import zlib
from pathlib import Path

from design_files import fail

SCALE = 6
LANES = {"0": (220, 30, 30), "1": (30, 150, 30), "2": (30, 30, 220), "3": (200, 140, 0)}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("places")
    parser.add_argument("image")
    parser.add_argument("--width-um", type=float, default=180.0)
    parser.add_argument("--height-um", type=float, default=115.0)
    arguments = parser.parse_args()
    if not Path(arguments.places).exists():
        fail(f"no {arguments.places}")
    width, height = int(arguments.width_um * SCALE), int(arguments.height_um * SCALE)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def dot(x, y, colour, radius):
        px, py = int(x * SCALE), height - 1 - int(y * SCALE)
        for dx in range(-radius, radius + 1):
            for dy in range(-radius, radius + 1):
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    pixels[py + dy][px + dx] = colour

    drawn = 0
    for line in Path(arguments.places).read_text().splitlines():
        name, x, y = line.rsplit(" ", 2)
        name, x, y = name.replace("\\", ""), float(x), float(y)
        lane = re.match(r"u_fft\.g_lane\[(\d)\]\.(u_stage[12])\.", name)
        if lane:
            colour = LANES[lane.group(1)]
            if lane.group(2) == "u_stage2":
                colour = tuple(value // 2 for value in colour)
            dot(x, y, colour, 2)
            drawn += 1
        elif name.startswith("u_framer."):
            dot(x, y, (0, 0, 0), 1)
        elif name.startswith("u_fft."):
            dot(x, y, (190, 190, 190), 1)
    if drawn == 0:
        fail("no FFT stage 1 or stage 2 register in the places file")
    write_png(arguments.image, pixels, width, height)
    print(f"{drawn} stage 1 and 2 registers drawn to {arguments.image}")


if __name__ == "__main__":
    main()
