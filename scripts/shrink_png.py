#!/usr/bin/env python3
import argparse
import struct
import zlib

LEVELS = 6  # per channel, a palette of 216 colours


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, up, corner):
    estimate = left + up - corner
    best = min((abs(estimate - left), 0), (abs(estimate - up), 1), (abs(estimate - corner), 2))[1]
    return (left, up, corner)[best]


def read_rgba(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = b""
    packed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = body
        elif kind == b"IDAT":
            packed += body
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", header)
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit("%s: only 8-bit RGB or RGBA without interlace is read" % path)
    raw = zlib.decompress(packed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            predictor = (0, left, up, (left + up) // 2, paeth(left, up, corner))[kind]
            line[index] = (line[index] + predictor) & 0xFF
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_palette(path, width, height, channels, rows):
    step = 255 / (LEVELS - 1)
    palette = bytes(int(round(value * step)) for red in range(LEVELS) for green in range(LEVELS)
                    for blue in range(LEVELS) for value in (red, green, blue))
    indexes = bytearray()
    for line in rows:
        indexes.append(0)
        for pixel in range(0, width * channels, channels):
            red, green, blue = (int(round(line[pixel + offset] / step)) for offset in range(3))
            indexes.append((red * LEVELS + green) * LEVELS + blue)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(indexes), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Rewrites a picture with a fixed palette of 216 colours.")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    write_palette(arguments.target, *read_rgba(arguments.source))


if __name__ == "__main__":
    main()
