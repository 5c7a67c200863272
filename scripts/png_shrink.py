#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# png_shrink.py : box-filter a layout picture to a small gray PNG
# ----------------------------------------------------------------------------
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"png_shrink: {path} is not a PNG file")
    position = 8
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += length + 12
    channels = {2: 3, 6: 4, 0: 1}.get(color)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"png_shrink: {path} is not 8-bit gray, RGB or RGBA without interlace")
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        start = y * (stride + 1)
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)
        kind = raw[start]

        # Undo the row filter
        if kind == 1:
            line = line.copy()
            for x in range(channels, stride):
                line[x] = (line[x] + line[x - channels]) & 255
        elif kind == 2:
            line = (line + previous) & 255
        elif kind == 3:
            line = line.copy()
            for x in range(stride):
                left = line[x - channels] if x >= channels else 0
                line[x] = (line[x] + ((left + previous[x]) >> 1)) & 255
        elif kind == 4:
            line = line.copy()
            for x in range(stride):
                left = line[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                guess = left + up - corner
                choices = (abs(guess - left), abs(guess - up), abs(guess - corner))
                best = (left, up, corner)[choices.index(min(choices))]
                line[x] = (line[x] + best) & 255
        rows[y] = line
        previous = line
    return rows.reshape(height, width, channels)[:, :, :3] if channels > 1 else rows.reshape(height, width, 1)


def write_png(path, pixels):
    height, width, channels = pixels.shape
    color = 2 if channels == 3 else 0
    raw = b"".join(b"\x00" + pixels[y].astype(numpy.uint8).tobytes() for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if len(sys.argv) != 4:
    sys.exit("usage: png_shrink.py INPUT.png OUTPUT.png FACTOR")
factor = int(sys.argv[3])
image = read_png(sys.argv[1])
height = image.shape[0] // factor * factor
width = image.shape[1] // factor * factor
blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, -1)
write_png(sys.argv[2], blocks.mean(axis=(1, 3, 4)).round()[:, :, None])
