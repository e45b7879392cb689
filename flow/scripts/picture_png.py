#!/usr/bin/env python3
"""Writes a binary PPM picture as a PNG of at most 216 colours.

OpenROAD's own PNG keeps every anti-aliased shade of the cell outlines, about four times the size.
"""
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    data = open(path, "rb").read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    magic, width, height, depth = fields
    if magic != b"P6" or int(depth) != 255:
        sys.exit(f"{path}: not an 8-bit binary PPM")
    width, height = int(width), int(height)
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_png(path, pixels):
    # Six levels a channel, rounded to the nearest
    levels = (pixels.astype(numpy.uint16) * 5 + 127) // 255
    index = (levels[:, :, 0] * 36 + levels[:, :, 1] * 6 + levels[:, :, 2]).astype(numpy.uint8)
    palette = bytes(value * 51 for code in range(216) for value in (code // 36, code // 6 % 6, code % 6))
    height, width = index.shape
    rows = numpy.zeros((height, width + 1), numpy.uint8)
    rows[:, 1:] = index
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: picture_png.py PICTURE.ppm PICTURE.png")
    write_png(sys.argv[2], read_ppm(sys.argv[1]))
