#!/usr/bin/env python3
"""Draws the routed die as a small PNG with the pads, macros, sensor and hub region marked and labelled.

The boxes come from the JSON file that scripts/die_boxes.tcl writes from the same database.
"""

import argparse
import json
import os
import struct
import subprocess
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

ROUTING = [
    ("Metal2", (10, 0), "#c8dcf5"),
    ("Metal3", (30, 0), "#cdebe1"),
    ("Metal4", (50, 0), "#f5e1cd"),
    ("Metal5", (67, 0), "#e6cdf5"),
]

RING = ("#f0f0f0", "#b0b0b0")
PAD = ("#d4d4d4", "#8c8c8c")
BONDPAD = ("#a6a6a6", "#6e6e6e")
MACRO = ("#dde7f2", "#1f4e79")
SENSOR = ("#d9eedb", "#1e7b34")
HUB = "#b03a2e"

SOLID, HOLLOW = 0, 1
DASHED = 3


def settings_list(name):
    script = f"source flow/settings.tcl\nputs [join ${name} \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return [line for line in result.stdout.splitlines() if line]


def read_layout(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        # KLayout looks for relative LEF paths beside the DEF, not in the working directory
        options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs or settings_list("kit_lefs")]
        options.lefdef_config.produce_cell_outlines = False
        options.lefdef_config.produce_labels = False
        options.lefdef_config.produce_pin_names = False
    layout.read(path, options)
    return layout


# layers read from DEF carry names, GDS layers only numbers
def find_layer(layout, name, gds):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name or (not info.name and (info.layer, info.datatype) == gds):
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed chip, GDS or DEF")
    parser.add_argument("boxes", help="JSON file from scripts/die_boxes.tcl")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", help="LEF for a DEF input, repeated (default kit_lefs of flow/settings.tcl)")
    parser.add_argument("--size", type=int, default=800, help="image side in pixels")
    arguments = parser.parse_args()

    with open(arguments.boxes) as handle:
        boxes = json.load(handle)
    missing = [key for key in ("die", "sensor", "macros", "hub", "pads", "bondpads") if not boxes.get(key)]
    if missing:
        sys.exit(f"{arguments.boxes}: no {', '.join(missing)}")
    if sorted(macro["bank"] for macro in boxes["macros"]) != [0, 0, 1, 1, 2, 2, 3, 3]:
        sys.exit(f"{arguments.boxes}: expected two macros in each of banks 0 to 3")

    layout = read_layout(arguments.layout, arguments.lef)
    top = layout.top_cell()
    dbu = layout.dbu
    die = db.DBox(*boxes["die"])
    if not top.dbbox().contains(die.center()):
        sys.exit(f"{arguments.layout} does not cover the die of {arguments.boxes}")

    routing = []
    for name, gds, color in ROUTING:
        index = find_layer(layout, name, gds)
        if index is None:
            sys.exit(f"{arguments.layout}: no {name} layer")
        routing.append((index, color))

    def overlay(number):
        return layout.layer(db.LayerInfo(number, 0))

    def region(box_list):
        result = db.Region()
        for box in box_list:
            result.insert(db.DBox(*box).to_itype(dbu))
        return result.merged()

    # pad ring, drawn over the pad cells to hide their metal
    pads = [db.DBox(*box) for box in boxes["pads"]]
    depth = max(min(pad.right - die.left, die.right - pad.left, pad.top - die.bottom, die.top - pad.bottom) for pad in pads)
    ring_layer = overlay(1000)
    inner = die.enlarged(-depth, -depth)
    top.shapes(ring_layer).insert(db.Region(die.to_itype(dbu)) - db.Region(inner.to_itype(dbu)))
    pad_layer = overlay(1001)
    top.shapes(pad_layer).insert(region(boxes["pads"]))
    bondpad_layer = overlay(1002)
    top.shapes(bondpad_layer).insert(region(boxes["bondpads"]))

    # blocks
    hub_layer = overlay(1003)
    hub = region(boxes["hub"])
    top.shapes(hub_layer).insert(hub)
    macro_layer = overlay(1004)
    for macro in boxes["macros"]:
        top.shapes(macro_layer).insert(db.DBox(*macro["box"]))
    sensor_layer = overlay(1005)
    sensor = db.DBox(*boxes["sensor"])
    top.shapes(sensor_layer).insert(sensor)

    # labels
    generator = db.TextGenerator.default_generator()
    letter = die.height() * 0.022
    label_layers = {}
    backing_layer = overlay(1006)

    def label(string, color, center, fit=None, backing=False):
        height = letter
        width = generator.dwidth() * len(string) * height / generator.dheight()
        if fit is not None and width > 0.85 * fit:
            height *= 0.85 * fit / width
        glyphs = generator.text(string, dbu, height / generator.dheight())
        extent = glyphs.bbox()
        glyphs.move(round(center.x / dbu) - extent.center().x, round(center.y / dbu) - extent.center().y)
        if color not in label_layers:
            label_layers[color] = overlay(1010 + len(label_layers))
        top.shapes(label_layers[color]).insert(glyphs)
        if backing:
            top.shapes(backing_layer).insert(glyphs.bbox().enlarged(round(0.35 * height / dbu)))

    for macro in boxes["macros"]:
        box = db.DBox(*macro["box"])
        label(f"bank {macro['bank']}", MACRO[1], box.center())
    label("sensor", SENSOR[1], sensor.center(), fit=sensor.width())
    label("hub", HUB, hub.bbox().to_dtype(dbu).center(), backing=True)

    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.max_hier()
    size = arguments.size
    target = die.enlarged(die.width() * 0.01, die.height() * 0.01)

    def node(index, fill, frame, pattern=SOLID, width=1, style=-1):
        result = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        result.source = f"{info.layer}/{info.datatype}"
        result.fill_color = int(fill.lstrip("#"), 16)
        result.frame_color = int(frame.lstrip("#"), 16)
        result.dither_pattern = pattern
        result.width = width
        if style >= 0:
            result.line_style = style
        return result

    # later entries of the layer list are drawn over earlier ones
    def render(nodes, background):
        view.set_config("background-color", background)
        view.clear_layers()
        for item in nodes:
            view.insert_layer(view.end_layers(), item)
        pixels = view.get_pixels_with_options(size, size, 0, 2, 0, target)
        return numpy.frombuffer(pixels.to_bytes()[8:], dtype=numpy.uint8).reshape(size, size, 4).astype(float)

    # Each routing layer is drawn alone and the darker value of every channel is kept.
    # All four are dense over the hub, so in one pass the top layer would hide the others.
    image = numpy.full((size, size, 4), 255.0)
    for index, color in routing:
        image = numpy.minimum(image, render([node(index, color, color)], "#ffffff"))

    # overlay alpha from a white and a black background, which keeps the edges smooth
    overlays = [
        node(ring_layer, *RING),
        node(pad_layer, *PAD),
        node(bondpad_layer, *BONDPAD),
        node(macro_layer, *MACRO, width=2),
        node(sensor_layer, *SENSOR, width=2),
        node(hub_layer, HUB, HUB, HOLLOW, 2, DASHED),
        node(backing_layer, "#ffffff", "#ffffff"),
    ]
    overlays += [node(index, color, color) for color, index in label_layers.items()]
    on_white = render(overlays, "#ffffff")
    on_black = render(overlays, "#000000")
    image = on_black + (on_white - on_black) / 255.0 * image
    image[:, :, 3] = 255.0

    header = lay.PixelBuffer(size, size).to_bytes()[:8]
    picture = lay.PixelBuffer.from_bytes(header + numpy.clip(image.round(), 0, 255).astype(numpy.uint8).tobytes())
    data = picture.to_png_data()

    # source note as a tEXt chunk right after the IHDR chunk
    source = f"{arguments.layout} and the boxes of {boxes.get('database', arguments.boxes)}"
    note = f"Comment\0generated by scripts/die_picture.py from {source}".encode("latin-1")
    chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
    header_end = 8 + 25
    if data[12:16] != b"IHDR":
        sys.exit("KLayout wrote a PNG without a leading IHDR chunk")
    with open(arguments.png, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    main()
