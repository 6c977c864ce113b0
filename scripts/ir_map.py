# Static IR drop map of one rail from sign-off's ir/NET.voltage.csv: the worst drop in each bin of the die,
# as a PNG (blue no drop, red the worst), with the scale in the image's first rows. Run by 'make ir-map'.
import argparse
import csv
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--voltages", required=True)
parser.add_argument("--nominal", type=float, required=True, help="supply voltage, V")
parser.add_argument("--ground", action="store_true", help="a ground rail: the rise above 0 V is the drop")
parser.add_argument("--bin", type=float, default=1.0, help="bin size, um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

points = []
with open(args.voltages) as stream:
    for row in csv.DictReader(stream):
        voltage = float(row["Voltage"])
        drop = voltage if args.ground else args.nominal - voltage
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    raise SystemExit(f"ir_map: no voltages in {args.voltages}")
width = int(max(p[0] for p in points) / args.bin) + 1
height = int(max(p[1] for p in points) / args.bin) + 1
worst = max(p[2] for p in points)
if worst <= 0:
    raise SystemExit("ir_map: no drop in the file")
grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column, line = int(x / args.bin), int(y / args.bin)
    if grid[line][column] is None or drop > grid[line][column]:
        grid[line][column] = drop


def color(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    part = position - low
    return bytes(round(a + (b - a) * part) for a, b in zip(stops[low], stops[high]))


scale = 4
rows = []
for line in range(height - 1, -1, -1):
    pixels = b"".join(b"\xff\xff\xff" if value is None else color(value / worst) for value in grid[line])
    row = b"".join(pixels[i:i + 3] * scale for i in range(0, len(pixels), 3))
    rows += [row] * scale
legend = b"".join(color(i / (width * scale - 1)) for i in range(width * scale))
rows = [legend] * 12 + [b"\xff\xff\xff" * width * scale] * 4 + rows
raw = b"".join(b"\x00" + row for row in rows)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(args.out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, len(rows), 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"ir_map: {len(points)} points, worst drop {1000 * worst:.2f} mV ({100 * worst / args.nominal:.2f}%), "
      f"scale 0 to {1000 * worst:.2f} mV -> {args.out}")
