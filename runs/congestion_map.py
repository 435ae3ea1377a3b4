# Draws wga_top_grt_overflow.png from two dumps of congestion_dump.tcl: before on the left, after on the right
import csv
import struct
import sys
import zlib

SHOWN = ('M4', 'M6')
GAP = 12


def colour(ratio):
    if ratio < 0:
        return (40, 40, 40)
    if ratio == 0:
        return (0, 0, 0)
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 140, 200)), (0.8, (240, 220, 40)), (1.0, (250, 120, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(low_colour[i] + t * (high_colour[i] - low_colour[i])) for i in range(3))
    return (255, 40, 40)


# Worst of M4 and M6 demand against capacity in each gcell; white where any layer with
# tracks is short of a whole track
def panel(path):
    ratio = {}
    short = set()
    columns = rows = 0
    for row in csv.DictReader(open(path)):
        x, y = int(row['ix']), int(row['iy'])
        columns, rows = max(columns, x + 1), max(rows, y + 1)
        capacity, usage = float(row['capacity']), float(row['usage'])
        if capacity > 0 and usage >= capacity + 1:
            short.add((x, y))
        if row['layer'] in SHOWN:
            value = usage / capacity if capacity > 0 else (2.0 if usage > 0 else -1.0)
            ratio[(x, y)] = max(ratio.get((x, y), -1.0), value)
    print(f'{path}: {len(short)} gcells short of a track')
    return [[(255, 255, 255) if (x, y) in short else colour(ratio.get((x, y), 0.0)) for x in range(columns)]
            for y in range(rows - 1, -1, -1)]


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


before = panel(sys.argv[1])
after = panel(sys.argv[2])
raw = bytearray()
for line_before, line_after in zip(before, after):
    raw.append(0)
    for pixel in line_before + [(255, 255, 255)] * GAP + line_after:
        raw += bytes(pixel)
width = len(before[0]) + GAP + len(after[0])
png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, len(before), 8, 2, 0, 0, 0)) \
    + chunk(b'IDAT', zlib.compress(bytes(raw), 9)) + chunk(b'IEND', b'')
open(sys.argv[3], 'wb').write(png)
