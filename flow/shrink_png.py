#!/usr/bin/env python3
import argparse
import struct
import zlib

import numpy as np

def read_png(path):
    data = open(path, "rb").read()
    pos = 8
    idat = b""
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    if depth != 8 or color not in (2, 6):
        raise SystemExit(f"{path}: only 8-bit RGB and RGBA pictures are read")
    channels = {2: 3, 6: 4}[color]
    raw = zlib.decompress(idat)
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.uint8)
    prev = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=row * (stride + 1) + 1).astype(np.int32)
        out = np.zeros(stride, dtype=np.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + prev) & 255
        else:
            for i in range(stride):
                left = out[i - channels] if i >= channels else 0
                up = prev[i]
                ul = prev[i - channels] if i >= channels else 0
                if kind == 1:
                    pred = left
                elif kind == 3:
                    pred = (left + up) // 2
                else:
                    p = left + up - ul
                    pa, pb, pc = abs(p - left), abs(p - up), abs(p - ul)
                    pred = left if pa <= pb and pa <= pc else (up if pb <= pc else ul)
                out[i] = (line[i] + pred) & 255
        image[row] = out
        prev = out
    return image.reshape(height, width, channels)[:, :, :3]

def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))

# Each output pixel is the mean of a square of input pixels, in 16 levels
# a channel, which keeps the cell texture as a shade and the file small.
def main():
    parser = argparse.ArgumentParser(description="Scale a layout picture down by a whole factor.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    args = parser.parse_args()
    image = read_png(args.source).astype(np.float32)
    factor = args.factor
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    small = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3).mean(axis=(1, 3))
    small = (np.round(small / 16) * 16).clip(0, 255).astype(np.uint8)
    write_png(args.target, small)


if __name__ == "__main__":
    main()
