#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"
CHANNELS = {2: 3, 6: 4}


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if not data.startswith(SIGNATURE):
        raise ValueError(f"{path} is not a PNG")
    position = len(SIGNATURE)
    compressed = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if header is None:
        raise ValueError(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in CHANNELS or interlace:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    step = CHANNELS[colour]
    stride = width * step
    raw = zlib.decompress(compressed)
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = line[x - step] if x >= step else 0
            up = previous[x]
            corner = previous[x - step] if x >= step else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[x] = (line[x] + near[2]) & 255
            elif kind != 0:
                raise ValueError(f"{path}: row {y} has filter {kind}")
        rows.append(line)
        previous = line
    return width, height, step, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--bits", type=int, default=6, help="bits kept of each colour channel")
    parser.add_argument("--note", default="", help="a tEXt Comment, such as the command that made it")
    options = parser.parse_args()
    try:
        width, height, step, rows = read_png(options.source)
    except (OSError, ValueError, zlib.error) as error:
        print(f"shrink_png: {error}")
        return 1

    # Opaque RGB with the two low bits cleared takes about two thirds of the bytes of the viewer's RGBA.
    mask = (0xFF << (8 - options.bits)) & 0xFF
    pixels = bytearray()
    for line in rows:
        pixels.append(0)
        for x in range(0, len(line), step):
            pixels.extend(value & mask for value in line[x:x + 3])
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    note = chunk(b"tEXt", b"Comment\0" + options.note.encode("latin-1")) if options.note else b""
    image = (SIGNATURE + chunk(b"IHDR", header) + note + chunk(b"IDAT", zlib.compress(bytes(pixels), 9))
             + chunk(b"IEND", b""))
    with open(options.target, "wb") as handle:
        handle.write(image)
    print(f"shrink_png: {options.target}, {width} x {height}, {len(image)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
