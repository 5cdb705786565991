#!/usr/bin/env python3
"""Draws a placement dump from picture.tcl as a small PNG: macros grey, clock gates black, each gate's registers in
a colour of their own, ungated registers light grey."""
import hashlib
import struct
import sys
import zlib

def main():
    if len(sys.argv) != 4:
        sys.exit("usage: picture.py DUMP OUT.png WIDTH")
    dump, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    records = [line.split() for line in open(dump) if line.strip()]
    die = next((list(map(float, r[1:5])) for r in records if r[0] == "die"), None)
    if die is None:
        sys.exit("picture: the dump has no die record")
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def put(x, y, colour, size):
        px, py = int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    pixels[py + dy][px + dx] = colour

    for r in records:
        if r[0] == "macro":
            x0, y0, x1, y1 = map(float, r[1:5])
            for py in range(height - 1 - int((y1 - die[1]) * scale), height - int((y0 - die[1]) * scale)):
                for px in range(int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)):
                    if 0 <= px < width and 0 <= py < height:
                        pixels[py][px] = (170, 170, 170)
    for r in records:
        if r[0] == "reg":
            if r[1] == "-":
                colour = (210, 210, 210)
            else:
                digest = hashlib.md5(r[1].encode()).digest()
                colour = (40 + digest[0] % 200, 40 + digest[1] % 200, 40 + digest[2] % 200)
            put(float(r[2]), float(r[3]), colour, 1)
    for r in records:
        if r[0] == "gate":
            put(float(r[2]), float(r[3]), (0, 0, 0), 2)

    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(out, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))

if __name__ == "__main__":
    main()
