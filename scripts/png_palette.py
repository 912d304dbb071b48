#!/usr/bin/env python3

import struct
import sys
import zlib


def chunks(data):
    position = 8
    while position < len(data):
        length = struct.unpack(">I", data[position:position + 4])[0]
        kind = data[position + 4:position + 8]
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def chunk(kind, body):
    crc = zlib.crc32(kind + body) & 0xFFFFFFFF
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", crc)


def paeth(left, up, corner):
    estimate = left + up - corner
    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
    if distances[0] <= distances[1] and distances[0] <= distances[2]:
        return left
    return up if distances[1] <= distances[2] else corner


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    position = 0
    for _ in range(height):
        kind = raw[position]
        row = bytearray(raw[position + 1:position + 1 + stride])
        position += 1 + stride
        for i in range(stride):
            left = row[i - channels] if i >= channels else 0
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                row[i] = (row[i] + left) & 0xFF
            elif kind == 2:
                row[i] = (row[i] + previous[i]) & 0xFF
            elif kind == 3:
                row[i] = (row[i] + ((left + previous[i]) >> 1)) & 0xFF
            elif kind == 4:
                row[i] = (row[i] + paeth(left, previous[i], corner)) & 0xFF
        rows.append(row)
        previous = row
    return rows


def main(path):
    data = open(path, "rb").read()
    header = None
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = body
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, colour = struct.unpack(">IIBB", header[:10])
    if depth != 8 or colour not in (2, 6):
        return
    channels = 3 if colour == 2 else 4
    rows = unfilter(zlib.decompress(compressed), width, height, channels)

    palette = {}
    indexed = bytearray()
    for row in rows:
        indexed.append(0)
        for x in range(width):
            # Six levels a channel give at most 216 colours.
            pixel = bytes(51 * round(value / 51) for value in row[x * channels:x * channels + 3])
            if pixel not in palette:
                palette[pixel] = len(palette)
            indexed.append(palette[pixel])

    out = b"\x89PNG\r\n\x1a\n"
    out += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    out += chunk(b"PLTE", b"".join(palette))
    out += chunk(b"IDAT", zlib.compress(bytes(indexed), 9))
    out += chunk(b"IEND", b"")
    open(path, "wb").write(out)


if __name__ == "__main__":
    main(sys.argv[1])
