# ============================================================================
# ir_map.py : static drop map of one level as a small PNG
# ============================================================================

import argparse
import struct
import sys
import zlib

from ir_files import voltage_rows

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="sign-off ir folder")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--scale-mv", type=float, required=True,
                    help="drop shown at full colour, usually the level's limit")
parser.add_argument("--pixel-um", type=float, default=1.0)
parser.add_argument("--zoom", type=int, default=2)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(text):
    print(f"ir_map: FAIL ({text})")
    sys.exit(1)


# worst drop in each pixel, from the voltage at every pin and node
def read_drops(net):
    drops = {}
    for _, _, x, y, drop in voltage_rows(args.ir, net, args.supply, fail):
        key = (int(x / args.pixel_um), int(y / args.pixel_um))
        drops[key] = max(drops.get(key, 0.0), drop)
    if not drops:
        fail(f"no points in {args.ir}/{net}.voltage.csv")
    return drops


# blue (no drop) through green and yellow to red (the scale), white above
def colour(drop_mv):
    if drop_mv > args.scale_mv:
        return (255, 255, 255)
    level = max(0.0, drop_mv / args.scale_mv) * 3
    stops = [(0, 0, 160), (0, 170, 0), (230, 210, 0), (220, 0, 0)]
    index = min(int(level), 2)
    part = level - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[k] + (high[k] - low[k]) * part) for k in range(3))


maps = {net: read_drops(net) for net in ("VDD", "VSS")}
width = max(x for drops in maps.values() for x, _ in drops) + 1
height = max(y for drops in maps.values() for _, y in drops) + 1

# pixels without a pin take the worst of their neighbours, so that rows
# and macros read as areas
for net, drops in maps.items():
    filled = dict(drops)
    for x in range(width):
        for y in range(height):
            if (x, y) not in drops:
                near = [drops[(x + dx, y + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        if (x + dx, y + dy) in drops]
                if near:
                    filled[(x, y)] = max(near)
    maps[net] = filled
gap = 4

# VDD on the left, VSS on the right, north up
pixels = [[(0, 0, 0)] * (2 * width + gap) for _ in range(height)]
for offset, net in ((0, "VDD"), (width + gap, "VSS")):
    for (x, y), drop in maps[net].items():
        pixels[height - 1 - y][offset + x] = colour(drop * 1000)

zoom = args.zoom
raw = b""
for row in pixels:
    line = b"".join(bytes(pixel) * zoom for pixel in row)
    raw += (b"\x00" + line) * zoom


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", len(pixels[0]) * zoom, height * zoom, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(args.output, "wb") as picture:
    picture.write(png)

for net, drops in maps.items():
    worst = max(drops.values()) * 1000
    print(f"ir_map: {net} worst {worst:.2f} mV ({100 * worst / 1000 / args.supply:.3f}%), "
          f"scale {args.scale_mv:.2f} mV, {args.output}")
