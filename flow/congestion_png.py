import csv
import struct
import sys
import zlib

csv_file, png_file = sys.argv[1:3]
PIXEL = 0.25    # um

# TILES
tiles = []
with open(csv_file) as handle:
    for row in csv.DictReader(handle):
        tiles.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
if not tiles:
    sys.exit(f"congestion: no tiles in {csv_file}")
columns = round(max(t[2] for t in tiles) / PIXEL)
rows = round(max(t[3] for t in tiles) / PIXEL)
usage = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1, value in tiles:
    for y in range(round(y0 / PIXEL), min(rows, round(y1 / PIXEL))):
        for x in range(round(x0 / PIXEL), min(columns, round(x1 / PIXEL))):
            usage[y][x] = value


# Blue at no use, green at half, red at full capacity and over.
def colour(value):
    level = max(0.0, min(value / 100.0, 1.0))
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0)


# PNG
lines = []
for row in reversed(usage):
    lines.append(b"\x00" + b"".join(bytes(colour(value)) for value in row))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines), 9)) + chunk(b"IEND", b""))
print(f"congestion: {len(tiles)} tiles, worst {max(t[4] for t in tiles):.1f}%, {columns} x {rows} pixels")
