#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

# the IR solver merges the nodes of a layer that lie within half of ten pitches (at most 10 um) of each other, and can
# merge a kept node again, so a via segment may end up to ten pitches from its via on either of its layers
MERGE_PITCHES = 10
MERGE_LIMIT_UM = 10.0

SHAPES_PY = """
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    for layer in database.getTech().getLayers():
        if layer.getType() == "ROUTING":
            out.write(f"pitch {layer.getName()} {layer.getPitch()}\\n")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        name = net.getName()
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    out.write(f"wire {name} {box.getTechLayer().getName()} "
                              f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\\n")
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                cuts = 0
                cut_layer = "-"
                # the enclosures are grid metal too, and the solver merges them with the wires
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer is None:
                        continue
                    if layer.getType() == "CUT":
                        cuts += 1
                        cut_layer = layer.getName()
                    else:
                        out.write(f"wire {name} {layer.getName()} {shape.xMin() + x} {shape.yMin() + y} "
                                  f"{shape.xMax() + x} {shape.yMax() + y}\\n")
                out.write(f"via {name} {cut_layer} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {cuts}\\n")

        # instances' own supply pins
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            kind = master.getType()
            owner = "macro" if kind == "BLOCK" else "pad" if kind.startswith("PAD") or kind == "COVER" else "cell"
            for layer, rect in iterm.getGeometries():
                out.write(f"pin {name} {layer.getName()} {rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()} "
                          f"{owner}\\n")

        # the IR check turns block pins into plain wires
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None:
                        out.write(f"wire {name} {box.getTechLayer().getName()} "
                                  f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\\n")
    out.write(f"units {block.getDbUnitsPerMicron()}\\n")
"""

OWNERS = {
    "cell": "standard cells' own supply pins",
    "macro": "macros' own supply pins",
}


def fail(message):
    print(f"FAIL current density: {message}")
    sys.exit(1)


def read_limits(lef):
    """Layers in stack order, their type, and the DC average limit (mA per um of width, or per cut)."""
    layers = []
    limits = {}
    kinds = {}
    current = None
    with open(lef) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) >= 2:
                current = words[1]
            elif words[:1] == ["END"] and len(words) >= 2 and words[1] == current:
                current = None
            elif current and words[:1] == ["TYPE"]:
                kinds[current] = words[1]
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(current)
            elif current and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                if len(words) < 3 or not re.match(r"^[0-9.eE+-]+$", words[2]):
                    fail(f"the limit of {current} is a table, which this check does not read")
                limits[current] = float(words[2])
    return layers, kinds, limits


def read_shapes(table):
    wires = defaultdict(list)
    vias = defaultdict(list)
    pins = defaultdict(list)
    pitches = {}
    units = None
    with open(table) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if words[0] == "units":
                    units = float(words[1])
                elif words[0] == "pitch":
                    pitches[words[1]] = int(words[2])
                elif words[0] == "wire":
                    wires[(words[1], words[2])].append(tuple(int(value) for value in words[3:7]))
                elif words[0] == "via":
                    vias[(words[1], words[2])].append((tuple(int(value) for value in words[3:7]), int(words[7])))
                elif words[0] == "pin":
                    pins[(words[1], words[2])].append(tuple(int(value) for value in words[3:7]) + (words[7],))
                else:
                    raise ValueError(words[0])
            except (IndexError, ValueError):
                fail(f"line {number} of {table} is not read: {line.strip()}")
    if not units:
        fail(f"{table} has no database units")
    return wires, vias, pins, pitches, units


class Index:
    """Boxes of one net and layer, bucketed on a grid; each item starts with its box."""

    def __init__(self, items, step):
        self.step = step
        self.buckets = defaultdict(list)
        for item in items:
            box = item[0]
            for column in range(box[0] // step, box[2] // step + 1):
                for row in range(box[1] // step, box[3] // step + 1):
                    self.buckets[(column, row)].append(item)

    def touching(self, rect):
        found = set()
        for column in range(rect[0] // self.step, rect[2] // self.step + 1):
            for row in range(rect[1] // self.step, rect[3] // self.step + 1):
                for item in self.buckets.get((column, row), ()):
                    box = item[0]
                    if box[0] <= rect[2] and rect[0] <= box[2] and box[1] <= rect[3] and rect[1] <= box[3]:
                        found.add(item)
        return found


def slabs(low, high, edges):
    if low == high:
        return [(low, low)]
    points = sorted({low, high} | {edge for edge in edges if low < edge < high})
    return list(zip(points, points[1:]))


def samples(rect, boxes):
    """A point in each piece of rect between the boxes' edges, or None if the boxes leave a piece uncovered."""
    points = []
    for left, right in slabs(rect[0], rect[2], [edge for box in boxes for edge in (box[0], box[2])]):
        column = [box for box in boxes if box[0] <= left and box[2] >= right]
        for bottom, top in slabs(rect[1], rect[3], [edge for box in column for edge in (box[1], box[3])]):
            if not any(box[1] <= bottom and box[3] >= top for box in column):
                return None
            points.append(((left + right) // 2, (bottom + top) // 2))
    return points


def touching(indexes, rect):
    return [item[0] for index in indexes for item in index.touching(rect)]


def extend(indexes, point, axis, span, cap):
    """Grows span along axis through point over the abutting metal, until it reaches cap; True if it ends first."""
    while span[1] - span[0] < cap:
        line = [point[0], point[1], point[0], point[1]]
        line[axis], line[axis + 2] = span
        boxes = touching(indexes, line)
        grown = [min([span[0]] + [box[axis] for box in boxes]), max([span[1]] + [box[axis + 2] for box in boxes])]
        if grown == span:
            return True
        span[:] = grown
    return False


def drawn_width(indexes, point):
    """The narrower of the two runs of metal through point, which is the wire's width there."""
    boxes = touching(indexes, point + point)
    spans = [[min(box[0] for box in boxes), max(box[2] for box in boxes)],
             [min(box[1] for box in boxes), max(box[3] for box in boxes)]]
    ended = [False, False]
    while True:
        lengths = [span[1] - span[0] for span in spans]
        axis = 0 if lengths[0] <= lengths[1] else 1
        if ended[axis]:
            return lengths[axis]
        ended[axis] = extend(indexes, point, axis, spans[axis], lengths[1 - axis] + 1)


def distance(point, box):
    return max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", nargs="?", default="build/signoff/mangabey")
    parser.add_argument("--odb", help="the routed database, by default the one that the IR check read")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--work", default="build/checks/current_density")
    arguments = parser.parse_args()
    start = time.time()

    folder = Path(arguments.out) / "ir"
    tables = sorted(folder.glob("*.current.csv"))
    if not tables:
        fail(f"no {folder}/NET.current.csv; a full signoff run writes them")
    odb = arguments.odb
    if not odb:
        # the database that the IR check read, as its own script names it; the flow's may have been rebuilt since
        named = set()
        for table in tables:
            script = table.with_name(table.name[: -len(".current.csv")] + ".tcl")
            found = re.search(r'^set ::so::odb "(.+)"$', script.read_text(), re.M) if script.is_file() else None
            if not found:
                fail(f"{script} does not name the database that the IR check read")
            named.add(found.group(1))
        if len(named) > 1:
            fail(f"the IR runs in {folder} read different databases: {' '.join(sorted(named))}")
        odb = named.pop()
    for path in (odb, arguments.lef):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    layers, kinds, limits = read_limits(arguments.lef)
    cut_between = {}
    for position, layer in enumerate(layers):
        if kinds[layer] == "CUT" and 0 < position < len(layers) - 1:
            cut_between[frozenset((layers[position - 1], layers[position + 1]))] = layer

    # supply shapes from the database
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    shapes = work / "shapes.txt"
    script = work / "shapes.py"
    script.write_text(SHAPES_PY)
    shapes.unlink(missing_ok=True)
    run = subprocess.run(["openroad", "-python", "-no_init", "-exit", "-threads", "1", str(script), odb, str(shapes)],
                         capture_output=True, text=True)
    (work / "shapes.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not shapes.is_file():
        fail(f"the shapes of {odb} could not be read, see {work}/shapes.log")
    wires, vias, pins, pitches, units = read_shapes(shapes)
    step = int(5 * units)
    wire_index = {key: Index([(box,) for box in boxes], step) for key, boxes in wires.items()}
    ring_index = {key: Index([(item[:4],) for item in items if item[4] == "pad"], step) for key, items in pins.items()}
    own_index = {key: Index([(item[:4], item[4]) for item in items if item[4] != "pad"], step)
                 for key, items in pins.items()}
    reach = {layer: min(MERGE_PITCHES * pitch, int(MERGE_LIMIT_UM * units)) for layer, pitch in pitches.items()}
    via_index = {key: Index([(box, cuts, number) for number, (box, cuts) in enumerate(items)], step)
                 for key, items in vias.items()}

    results = []
    unmatched = []
    segments = 0
    left_out = defaultdict(list)
    moved_vias = []
    for table in tables:
        net = table.name[: -len(".current.csv")]
        via_current = defaultdict(float)
        with open(table) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if not header or header[-1].strip() != "Current" or len(header) != 7:
                fail(f"{table} does not have the columns of analyze_power_grid -em_outfile")
            rows_read = 0
            for number, row in enumerate(rows, 2):
                segments += 1
                rows_read += 1
                try:
                    layer0, layer1 = row[0].strip(), row[3].strip()
                    point0 = tuple(round(float(value) * units) for value in row[1:3])
                    point1 = tuple(round(float(value) * units) for value in row[4:6])
                    current = abs(float(row[6]))
                except (IndexError, ValueError):
                    fail(f"line {number} of {table} is not read: {','.join(row)}")
                where = f"{row[1]},{row[2]}"

                if layer0 == layer1:
                    if layer0 not in limits:
                        unmatched.append(f"{net} {layer0} has no current limit")
                        continue
                    # a segment joins two nodes of one rectangle of the merged metal, so it lies within its bounds
                    rect = (min(point0[0], point1[0]), min(point0[1], point1[1]),
                            max(point0[0], point1[0]), max(point0[1], point1[1]))
                    indexes = [wire_index[(net, layer0)]] if (net, layer0) in wire_index else []
                    grid = touching(indexes, rect)
                    points = samples(rect, grid)
                    shape = "um wide"
                    if not points and (net, layer0) in ring_index:
                        # the supply rails of the pad ring carry the grid's current around the die
                        indexes.append(ring_index[(net, layer0)])
                        grid = touching(indexes, rect)
                        points = samples(rect, grid)
                        shape = "um wide, pad ring"
                    if points:
                        width = min(drawn_width(indexes, point) for point in points) / units
                        allowed = limits[layer0] * width * 1e-3
                        results.append((current / allowed, net, layer0, where, current, allowed, f"{width:g} {shape}"))
                        continue
                    # the IR model feeds a cell or macro through the centre of each of its pin shapes, so the current
                    # it gives inside that metal is not the real one; the cell's own layout sets that.
                    owned = own_index[(net, layer0)].touching(rect) if (net, layer0) in own_index else set()
                    if owned and samples(rect, grid + [item[0] for item in owned]):
                        owner = "macro" if "macro" in {item[1] for item in owned} else "cell"
                        left_out[owner].append((current, f"{net} {layer0} {row[1]},{row[2]} to {row[4]},{row[5]}"))
                        continue
                    unmatched.append(f"{net} {layer0} {row[1]},{row[2]} to {row[4]},{row[5]}")
                    continue

                cut = cut_between.get(frozenset((layer0, layer1)))
                index = via_index.get((net, cut))
                if not cut or not index or layer0 not in reach or layer1 not in reach:
                    unmatched.append(f"{net} via {layer0}-{layer1} at {where}")
                    continue
                candidates = []
                around = (point0[0] - reach[layer0], point0[1] - reach[layer0],
                          point0[0] + reach[layer0], point0[1] + reach[layer0])
                for box, cuts, via in index.touching(around):
                    offset0, offset1 = distance(point0, box), distance(point1, box)
                    if offset0 <= reach[layer0] and offset1 <= reach[layer1]:
                        candidates.append((offset0 + offset1, cuts, via))
                if not candidates:
                    unmatched.append(f"{net} via {layer0}-{layer1} at {where}")
                    continue
                # the nearest via, and of equals the one with fewer cuts
                offset, _, via = min(candidates)
                if offset:
                    moved_vias.append(offset / units)
                # a via array may be one segment or several in parallel, so the currents add up per via
                via_current[(cut, via)] += current
        if not rows_read:
            fail(f"{table} holds no segment")
        for (cut, number), current in via_current.items():
            box, cuts = vias[(net, cut)][number]
            allowed = limits[cut] * cuts * 1e-3
            where = f"{box[0] / units:g},{box[1] / units:g}"
            results.append((current / allowed, net, cut, where, current, allowed, f"{cuts} cuts"))

    results.sort(reverse=True)
    over = [result for result in results if result[0] > 1.0]
    report = work / "current_density.rpt"
    with open(report, "w") as stream:
        stream.write("ratio net layer at current_mA limit_mA shape\n")
        for ratio, net, layer, where, current, allowed, shape in results:
            stream.write(f"{ratio:.3f} {net} {layer} {where} {current * 1e3:.4g} {allowed * 1e3:.4g} {shape}\n")
    with open(work / "unmatched.txt", "w") as stream:
        stream.writelines(f"{item}\n" for item in unmatched)
    with open(work / "left_out.txt", "w") as stream:
        for owner, items in left_out.items():
            stream.writelines(f"{owner} {item} {current * 1e3:.4g}\n" for current, item in sorted(items, reverse=True))
    worst = {}
    for result in results:
        worst.setdefault(result[2], result)
    for layer in [layer for layer in layers if layer in worst]:
        ratio, net, _, where, current, allowed, shape = worst[layer]
        print(f"{layer}: worst {ratio * 100:.1f}% of the limit, {current * 1e3:.4g} mA of {allowed * 1e3:.4g} mA "
              f"({shape}) on {net} at {where}")
    for ratio, net, layer, where, current, allowed, shape in over[:10]:
        print(f"over: {net} {layer} at {where}: {current * 1e3:.4g} mA, limit {allowed * 1e3:.4g} mA ({shape})")
    for owner, items in left_out.items():
        print(f"note: {len(items)} segments inside or into {OWNERS[owner]} are left out, as the IR model feeds that "
              f"metal at the pins' centres; the largest carries {max(items)[0] * 1e3:.4g} mA, all in "
              f"{work}/left_out.txt")
    if moved_vias:
        print(f"note: {len(moved_vias)} via segments end off their via, up to {max(moved_vias):g} um, where the IR "
              f"solver merged nodes; each is judged with the nearest via")
    for item in unmatched[:5]:
        print(f"unmatched: {item}")

    seconds = time.time() - start
    if not results:
        fail(f"no segment in {len(tables)} files ({seconds:.0f} s)")
    if unmatched:
        fail(f"{len(unmatched)} of {segments} segments match no shape of {odb}, listed in {work}/unmatched.txt "
             f"({seconds:.0f} s)")
    if over:
        fail(f"{len(over)} of {len(results)} wires and vias over the DC limit, worst {over[0][0] * 100:.0f}% "
             f"({seconds:.0f} s)")
    print(f"PASS current density: {len(results)} wires and vias on {len(tables)} nets, worst "
          f"{results[0][0] * 100:.1f}% of the DC limit ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
