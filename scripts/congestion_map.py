#!/usr/bin/env python3
"""Pictures and a column summary of the global router's gcell usage, from scripts/congestion_dump.tcl."""
import argparse
import struct
import sys
import zlib


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    # blue below half, through green and yellow, to red when full and white over capacity
    if ratio > 1.0:
        return (255, 255, 255)
    if ratio < 0.5:
        level = ratio / 0.5
        return (0, int(80 + 120 * level), int(200 - 120 * level))
    level = (ratio - 0.5) / 0.5
    return (int(255 * level), int(200 * (1.0 - level) + 55), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("--png", help="picture prefix; one picture per layer and one of the vertical layers")
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--column", nargs=2, type=float, metavar=("X1", "X2"),
                        help="core x range in um of the centre column, summed by gcell row")
    parser.add_argument("--rows", nargs=2, type=float, metavar=("Y1", "Y2"), help="core y range in um for the summary")
    args = parser.parse_args()

    cells = {}
    size_x = size_y = 0
    core = None
    with open(args.csv) as source:
        for line in source:
            if line.startswith("# core"):
                words = line.split()
                core = [float(word) for word in words[2:6]]
                dbu = float(words[7])
                continue
            if line.startswith("layer") or not line.strip():
                continue
            layer, i, j, x, y, capacity, usage = line.strip().split(",")
            i, j = int(i), int(j)
            cells[(layer, i, j)] = (float(x), float(y), float(capacity), float(usage))
            size_x = max(size_x, i + 1)
            size_y = max(size_y, j + 1)
    if not cells or core is None:
        sys.exit("congestion_map: no gcells in %s" % args.csv)
    layers = sorted({key[0] for key in cells})

    if args.png:
        groups = [(layer, [layer]) for layer in layers] + [("vertical", ["Metal2", "Metal4"])]
        for name, members in groups:
            rows = []
            for j in reversed(range(size_y)):
                row = []
                for i in range(size_x):
                    capacity = sum(cells[(layer, i, j)][2] for layer in members)
                    usage = sum(cells[(layer, i, j)][3] for layer in members)
                    pixel = colour(usage / capacity) if capacity > 0 else (60, 60, 60)
                    row.extend(pixel * args.scale)
                rows.extend([row] * args.scale)
            write_png("%s_%s.png" % (args.png, name), rows)

    if args.column:
        x1 = core[0] + args.column[0] * dbu
        x2 = core[0] + args.column[1] * dbu
        y1 = core[1] + (args.rows[0] if args.rows else 0.0) * dbu
        y2 = core[1] + (args.rows[1] if args.rows else 1e9) * dbu
        print("core_y_um  " + "  ".join("%-20s" % ("%s cap/use/full" % layer) for layer in layers))
        for j in range(size_y):
            y = cells[(layers[0], 0, j)][1]
            if y < y1 or y > y2:
                continue
            fields = []
            for layer in layers:
                capacity = usage = 0.0
                full = 0
                for i in range(size_x):
                    x = cells[(layer, i, j)][0]
                    if x1 <= x < x2:
                        entry = cells[(layer, i, j)]
                        capacity += entry[2]
                        usage += entry[3]
                        full += entry[3] >= entry[2] > 0
                fields.append("%6.0f/%6.0f/%3d" % (capacity, usage, full))
            print("%8.1f   %s" % ((y - core[1]) / dbu, "  ".join("%-20s" % field for field in fields)))


if __name__ == "__main__":
    main()
