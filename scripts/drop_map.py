import argparse
import csv
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--rail", action="append", required=True,
                    help="NAME=VOLTAGE_CSV=NOMINAL for each rail, drawn side by side")
parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# DROP PER BIN
# Each bin takes the largest drop of the supply terminals inside it. The
# colour runs from black through red and yellow to white at the largest
# drop of all rails, so that the rails can be compared, on a square-root
# scale that shows the grid's own gradient beside the memories' pins.
columns = int(args.width / args.bin) + 1
rows = int(args.height / args.bin) + 1
maps = []
for rail in args.rail:
    name, path, nominal = rail.split("=")
    nominal = float(nominal)
    drop = numpy.zeros((rows, columns))
    count = 0
    with open(path) as source:
        for record in csv.DictReader(source):
            x = int(float(record["X location"]) / args.bin)
            y = int(float(record["Y location"]) / args.bin)
            value = abs(nominal - float(record["Voltage"]))
            if 0 <= x < columns and 0 <= y < rows:
                drop[y, x] = max(drop[y, x], value)
                count += 1
    if count == 0:
        sys.exit(f"{path}: no supply terminal inside the die")
    row, column = numpy.unravel_index(numpy.argmax(drop), drop.shape)
    print(f"{name}: {count} terminals, largest drop {1000 * drop.max():.2f} mV "
          f"({100 * drop.max() / args.supply:.2f}%) "
          f"near ({column * args.bin:.0f}, {row * args.bin:.0f}) um")
    maps.append(drop)

scale = max(drop.max() for drop in maps)
gap = numpy.full((rows, 4), -1.0)
picture = numpy.hstack([part for drop in maps for part in (drop / scale, gap)][:-1])
picture = numpy.flipud(picture)

# COLOURS
level = numpy.sqrt(numpy.clip(picture, 0.0, 1.0))
red = numpy.clip(3 * level, 0, 1)
green = numpy.clip(3 * level - 1, 0, 1)
blue = numpy.clip(3 * level - 2, 0, 1)
image = (255 * numpy.dstack([red, green, blue])).astype(numpy.uint8)
image[picture < 0] = 255
image = image.repeat(2, axis=0).repeat(2, axis=1)

# PNG
height, width, _ = image.shape
raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.output, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"wrote {args.output}: {width} x {height}, full scale {1000 * scale:.2f} mV")
