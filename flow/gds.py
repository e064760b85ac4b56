#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
KLAYOUT_TECH = os.path.join(KIT, "libs.tech", "klayout")
TECH_DIR = os.path.join(KLAYOUT_TECH, "tech")
CELL_GDS = [
    os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(KIT, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(KIT, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    # the kit has no 70 um bond pad cell, so the flow platform's copy is used with its LEF
    os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "gds", "bondpad_70x70.gds"),
]

ACTIV, ACTIV_FILL = (1, 0), (1, 22)
GATPOLY, GATPOLY_FILL = (5, 0), (5, 22)
EDGE_SEAL = (39, 0)

# The kit's SRAM library carries these cells empty.
EMPTY_IN_KIT = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def settings_list(name):
    script = f"source flow/settings.tcl\nputs [join ${name} \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return [line for line in result.stdout.splitlines() if line]


def run_klayout(arguments, log):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KLAYOUT_TECH)
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-n", "sg13g2", "-zz", *arguments],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        sys.exit(f"klayout failed, see {log}")


def die_size(def_path):
    with open(def_path) as handle:
        head = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    x0, y0, x1, y1 = (int(value) / units for value in corners.groups())
    return x1 - x0, y1 - y0


def merge(def_path, lefs, extra_gds, black_boxes, top_name, output):
    technology = db.Technology()
    technology.load(os.path.join(TECH_DIR, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(TECH_DIR, "sg13g2.map")
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)

    # Macro cells from the LEF are emptied and filled from the cell GDS. Vias stay, and so do
    # black boxes that have no layout, which keep their LEF pins.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name in black_boxes:
            continue
        cell.clear()
    for path in CELL_GDS + extra_gds:
        print(f"reading {path}")
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(layout.cell(top_name))

    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and cell.name not in black_boxes and not EMPTY_IN_KIT.match(cell.name)]
    for name in empty:
        print(f"error: cell {name} has no layout")
    for name in black_boxes:
        print(f"note: {name} is streamed as its LEF abstract, with no layout")
    if empty:
        sys.exit(f"{len(empty)} cells without layout")
    merged.write(output)


def black_box_areas(top, black_boxes, dbu):
    """Placed outlines of the black boxes, from their LEF sizes, because their cells stream empty."""
    areas = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in black_boxes:
            continue
        with open(f"views/{name}.lef") as handle:
            width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups())
        areas.append(db.Box(0, 0, int(width / dbu), int(height / dbu)).transformed(instance.cplx_trans))
    return areas


def fill_front_end(input_path, margin, top_name, black_boxes):
    layout = db.Layout()
    layout.read(input_path)
    top = layout.cell(top_name)
    dbu = layout.dbu

    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    if seal.is_empty():
        sys.exit("no seal ring in the layout")
    inside = seal.merged().holes().merged()

    # The kit's metal fill does not see the pins of a black box streamed as its abstract, so fill cells that come
    # within 5 um of one are taken out.
    doomed = []
    for outline in black_box_areas(top, black_boxes, dbu):
        area = outline.enlarged(int(5.0 / dbu), int(5.0 / dbu))
        doomed += [instance for instance in top.each_overlapping_inst(area) if instance.cell.name.endswith("_FILL_CELL")]
    removed = len(doomed)
    for instance in doomed:
        instance.delete()
    print(f"metal fill cells removed beside black boxes: {removed}")

    # Every cell outline keeps the fill away, the core rows' filler cells too, because those hold their own Activ,
    # GatPoly and contacts. Only the seal ring, vias and the metal fill are left out.
    blocked = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name == "sealring" or name.startswith("VIA") or name.endswith("_FILL_CELL"):
            continue
        blocked.insert(instance.bbox())
    for outline in black_box_areas(top, black_boxes, dbu):
        blocked.insert(outline)
    blocked.merge()
    free = (inside.sized(int(-2.0 / dbu)) - blocked.sized(int(margin / dbu))).merged()

    # An Activ bar and a GatPoly bar side by side in each 4.8 um tile, 0.5 um apart. A gate bar across the Activ
    # square would draw a transistor, which the layout-versus-schematic check rejects.
    tile = layout.create_cell("mangabey_fill_front_end")
    tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(400, 600, 2400, 4200))
    tile.shapes(layout.layer(*GATPOLY_FILL)).insert(db.Box(2900, 600, 4400, 4200))
    pitch = int(4.8 / dbu)
    top.fill_region(free, tile.cell_index(), db.Box(0, 0, pitch, pitch), None)
    placed = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
    if placed == 0:
        sys.exit("no room found for the Activ and GatPoly fill")
    print(f"front-end fill: {placed} tiles")
    return layout, top


def largest_box(polygon, width):
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        for part in polygon.decompose_trapezoids(mode):
            box = part.bbox()
            if part.is_box() and min(box.width(), box.height()) >= width and (best is None or box.area() > best.area()):
                best = box
    return best


def fill_metal_gaps(layout, top, black_boxes):
    """Squares of 2 um and 1 um, then rectangles, in the gaps that the kit's metal fill cells leave on Metal1 to Metal5.

    The kit's fill cells need wide gaps, so 800 um windows over the hub and the macro rows stayed under the 25%
    local minimum. Squares on a fixed pitch miss most of the long gaps between parallel wires, which the rectangles
    then take. Every piece keeps at least 0.42 um from any metal and from the next piece, is 1 um wide or more and
    at most 4.58 um long, and stays out of the macros, pads and the sensor.
    """
    dbu = layout.dbu
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    inside = seal.merged().holes().merged().sized(int(-2.0 / dbu))
    hard = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            hard.insert(instance.bbox())
    for outline in black_box_areas(top, black_boxes, dbu):
        hard.insert(outline)
    hard = hard.merged().sized(int(2.0 / dbu))
    space = int(0.42 / dbu)
    width = int(1.0 / dbu)
    pitch = int(1.42 / dbu)
    big_pitch = int(2.42 / dbu)

    # cut lines that keep each rectangle within the 5 um maximum fill width
    area = inside.bbox()
    cut_pitch = int(5.0 / dbu)
    cuts = db.Region()
    for x in range(area.left, area.right, cut_pitch):
        cuts.insert(db.Box(x, area.bottom, x + space, area.top))
    for y in range(area.bottom, area.top, cut_pitch):
        cuts.insert(db.Box(area.left, y, area.right, y + space))

    for number in (8, 10, 30, 50, 67):
        metal = db.Region()
        for datatype in (0, 2, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells("RM_IHPSG13*")
                shapes.unselect_cells("sg13g2_IOPad*")
                metal += db.Region(shapes)
        gaps = (inside - hard - metal.merged().sized(space)).merged()

        # 2 um squares first where the gaps are wide, then two passes of 1 um squares, each aligned afresh in
        # what the pass before left
        big = layout.create_cell(f"mangabey_fill_metal_{number}_big")
        big.shapes(layout.layer(number, 22)).insert(db.Box(210, 210, 2210, 2210))
        small = layout.create_cell(f"mangabey_fill_metal_{number}")
        small.shapes(layout.layer(number, 22)).insert(db.Box(210, 210, 1210, 1210))
        free = gaps
        for tile, step in ((big, big_pitch), (small, pitch), (small, pitch)):
            remaining = db.Region()
            top.fill_region(free, tile.cell_index(), db.Box(0, 0, step, step), None, remaining, db.Vector(0, 0),
                            None, db.Box())
            free = remaining
        squares = sum(instance.cell_inst.size() for instance in top.each_inst()
                      if instance.cell_index in (big.cell_index(), small.cell_index()))

        # rectangles in what the squares left
        placed = top.begin_shapes_rec(layout.layer(number, 22))
        placed.unselect_all_cells()
        placed.select_cells(f"mangabey_fill_metal_{number}*")
        left = gaps - db.Region(placed).sized(space)
        pieces = ((left.sized(-width // 2).sized(width // 2) & left) - cuts).merged()
        boxes = db.Region([box for box in (largest_box(polygon, width) for polygon in pieces.each()) if box])

        # Opening a gap can split it at a narrow neck into parts closer than the fill space, so rectangles
        # that break the spacing are dropped.
        boxes -= boxes.interacting(boxes.space_check(space).polygons(1))
        top.shapes(layout.layer(number, 22)).insert(boxes)
        print(f"metal fill in gaps: {squares} squares and {boxes.count()} rectangles on layer {number}")


def density(layout, top, layers, area):
    store = db.DeepShapeStore()
    region = db.Region()
    for layer in layers:
        region += db.Region(top.begin_shapes_rec(layout.layer(*layer)), store)
    return 100.0 * region.merged().area() * layout.dbu * layout.dbu / area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final/mangabey.def")
    parser.add_argument("--top", default="mangabey")
    parser.add_argument("--output", default="build/flow/final/mangabey.gds")
    parser.add_argument("--scratch", default="build/backend/gds")
    parser.add_argument("--fill-margin", type=float, default=1.2)
    arguments = parser.parse_args()
    os.makedirs(arguments.scratch, exist_ok=True)

    sensor_gds = "views/temp_sensor.gds"
    extra_gds = [sensor_gds] if os.path.exists(sensor_gds) else []
    black_boxes = [] if extra_gds else ["temp_sensor"]

    merged = os.path.join(arguments.scratch, "merged.gds")
    sealed = os.path.join(arguments.scratch, "sealed.gds")
    metal = os.path.join(arguments.scratch, "metal_fill.gds")
    # a black box keeps its abstract, so that the fill sees its pins
    black_box_lefs = ["views/temp_sensor.lef"] if black_boxes else []
    merge(arguments.def_path, settings_list("kit_lefs") + black_box_lefs, extra_gds, black_boxes, arguments.top, merged)

    # seal ring on the die edge, then the kit's metal fill, which works only inside a seal ring
    width, height = die_size(arguments.def_path)
    scripts = os.path.join(TECH_DIR, "scripts")
    run_klayout(["-r", os.path.join(scripts, "sealring.py"), "-rd", f"width={width}", "-rd", f"height={height}",
                 "-rd", f"input={merged}", "-rd", f"output={sealed}"], os.path.join(arguments.scratch, "sealring.log"))
    # The kit's Activ and GatPoly step does not finish on a die of this size, so those layers get the fill below.
    run_klayout(["-r", os.path.join(scripts, "filler.py"), "-rd", f"output_file={metal}", "-rd", "no_activ", sealed],
                os.path.join(arguments.scratch, "filler.log"))

    layout, top = fill_front_end(metal, arguments.fill_margin, arguments.top, black_boxes)
    fill_metal_gaps(layout, top, black_boxes)
    layout.write(arguments.output)
    area = width * height
    for name, layers in (("Activ", [ACTIV, ACTIV_FILL]), ("GatPoly", [GATPOLY, GATPOLY_FILL])):
        print(f"{name} density {density(layout, top, layers, area):.1f}%")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
