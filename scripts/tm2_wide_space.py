#!/usr/bin/env python3
"""The kit's rule TM2.bR on a GDS: TopMetal2 lines at least 5.0 um apart where one of them is wider than 5.0 um
and they run side by side over more than 50.0 um (IHP SG13G2 layout rules, section TopMetal2; a recommended rule).

The check reads the layout's TopMetal2 drawing layer (134/0; not the fill's datatype, which has rules of its own)
flat and merged, takes every pair of facing edges
less than 5.0 um apart whose projection on each other is more than 50.0 um, and keeps those with an edge on a part
of TopMetal2 wider than 5.0 um (the layer shrunk by 2.5 um and grown back). Each marker is printed with the centre
of its edge pair's box, and any marker fails the check. A layout without the top cell or without TopMetal2 fails.

The kit's KLayout deck, table topmetal2 with the recommended rules on, flags a wide line beside a narrow one but
not two wide lines side by side (tried on the planted layout below), so the rule is judged here.

--plant GDS writes a small layout, top cell 'mangabey', with four violating pairs (two 10 um lines 4 um apart
over 60 um and over 300 um, a 10 um line beside a 4 um line 4 um apart, and two nested ring corners 10 um wide
4 um apart) and three pairs that keep the rule (10 um lines 5 um apart, 4 um lines 3 um apart, 10 um lines
4 um apart over 40 um). The check must find exactly five markers on it, the ring corners giving two.
"""
import argparse
import sys

import klayout.db as kdb

SPACE = 5.0
WIDTH = 5.0
RUN = 50.0
LAYER = (134, 0)


def plant(path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mangabey")
    shapes = top.shapes(layout.layer(*LAYER))
    boxes = [
        # violating
        (0, 0, 60, 10), (0, 14, 60, 24),
        (200, 0, 500, 10), (200, 14, 500, 24),
        (600, 0, 900, 10), (600, 14, 900, 18),
        (1000, 0, 1400, 10), (1000, 0, 1010, 300), (1014, 14, 1400, 24), (1014, 14, 1024, 300),
        # keeping the rule
        (0, 400, 300, 410), (0, 415, 300, 425),
        (400, 400, 700, 404), (400, 407, 700, 411),
        (800, 400, 840, 410), (800, 414, 840, 424),
    ]
    for box in boxes:
        shapes.insert(kdb.DBox(*box))
    layout.write(path)


def check(path, topcell):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(topcell)
    if top is None:
        print(f"FAIL TM2.bR: no top cell '{topcell}' in {path}")
        return 1
    layer = layout.find_layer(*LAYER)
    if layer is None:
        print(f"FAIL TM2.bR: no TopMetal2 layer {LAYER[0]}/{LAYER[1]} in {path}")
        return 1
    dbu = layout.dbu
    metal = kdb.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL TM2.bR: TopMetal2 is empty in {path}")
        return 1
    half = round(WIDTH / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    pairs = metal.space_check(round(SPACE / dbu), False, kdb.Metrics.Projection, None,
                              round(RUN / dbu) + 1, None, True)
    markers = []
    for pair in pairs.each():
        on_wide = any(not (kdb.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second))
        if on_wide:
            box = pair.bbox()
            markers.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu))
    print(f"read {path}: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDTH} um, "
          f"{pairs.count()} edge pairs closer than {SPACE} um over more than {RUN} um")
    for x, y, distance in sorted(markers):
        print(f"marker TM2.bR at ({x:.2f}, {y:.2f}), {distance:.3f} um apart")
    if markers:
        print(f"FAIL TM2.bR: {len(markers)} markers")
        return 1
    print("PASS TM2.bR: no TopMetal2 line closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", help="layout to check")
    parser.add_argument("--topcell", default="mangabey")
    parser.add_argument("--plant", help="write the planted layout to this path and stop")
    args = parser.parse_args()
    if args.plant:
        plant(args.plant)
        print(f"planted layout written: {args.plant}")
        return 0
    if not args.gds:
        print("FAIL TM2.bR: no layout given (--gds)")
        return 1
    try:
        return check(args.gds, args.topcell)
    except RuntimeError as error:
        print(f"FAIL TM2.bR: cannot read {args.gds}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
