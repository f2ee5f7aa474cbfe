import re
import struct
import sys
import zlib

# scripts/layout_maps.py BINS CONGESTION PNG: cell density in the bins that density_bins.tcl wrote, and
# the global router's overflow from its congestion report, side by side, with the SRAMs outlined
SCALE = 4


def read_bins(path):
    macros = []
    bins = {}
    width = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "die":
                width, height, size = float(words[1]), float(words[2]), float(words[4])
            elif words[0] == "macro":
                macros.append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "bin":
                bins[(int(words[1]), int(words[2]))] = float(words[3])
            else:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
    if width is None or not bins:
        sys.exit(f"{path}: no die or no cells")
    return width, height, size, macros, bins


def read_congestion(path):
    text = open(path).read()
    found = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not found:
        sys.exit(f"{path}: no overflow entry could be read")
    return [(int(c), float(x0), float(y0), float(x1), float(y1)) for c, x0, y0, x1, y1 in found]


def colour(value):
    # dark blue through green and yellow to red
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (20, 20, 80)), (0.5, (40, 160, 60)), (0.75, (230, 210, 40)), (1.0, (220, 40, 30))]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main(bins_path, congestion_path, png_path):
    die_w, die_h, size, macros, bins = read_bins(bins_path)
    overflow = read_congestion(congestion_path)
    columns, rows = int(die_w / size) + 1, int(die_h / size) + 1
    panel = columns * SCALE
    gap = 8 * SCALE
    width, height = 2 * panel + gap, rows * SCALE
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, rgb, offset):
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(panel, x1)):
                i = (y * width + offset + x) * 3
                pixels[i:i + 3] = bytes(rgb)

    def to_px(x, y):
        return int(x / size * SCALE), height - int(y / size * SCALE)

    for offset in (0, panel + gap):
        fill(0, 0, panel, height, (20, 20, 80), offset)
    for (column, row), area in bins.items():
        x0, y1 = to_px(column * size, row * size)
        fill(x0, y1 - SCALE, x0 + SCALE, y1, colour(area / (size * size)), 0)
    tracks = {}
    for count, x0, y0, x1, y1 in overflow:
        key = (int((x0 + x1) / 2 / size), int((y0 + y1) / 2 / size))
        tracks[key] = tracks.get(key, 0) + count
    for (column, row), count in tracks.items():
        x0, y1 = to_px(column * size, row * size)
        fill(x0, y1 - SCALE, x0 + SCALE, y1, colour(0.5 + count / 8.0), panel + gap)
    for offset in (0, panel + gap):
        for x0, y0, x1, y1 in macros:
            px0, py1 = to_px(x0, y0)
            px1, py0 = to_px(x1, y1)
            fill(px0, py0, px1, py1, (150, 150, 150), offset)
    write_png(png_path, pixels, width, height)
    print(f"{png_path}: {len(bins)} density bins of {size} um, {len(overflow)} overflowed edges, "
          f"{sum(c for c, *_ in overflow)} tracks")


if __name__ == "__main__":
    main(*sys.argv[1:4])
