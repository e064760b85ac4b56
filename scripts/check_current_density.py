#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

SHAPES_TCL = """
read_db {odb}
set block [ord::get_db_block]
set out [open {table} w]
foreach net [$block getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} continue
  set name [$net getName]
  foreach wire [$net getSWires] {{
    foreach box [$wire getWires] {{
      if {{![$box isVia]}} {{
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }}
      set via [$box getTechVia]
      if {{$via eq "NULL"}} {{
        set via [$box getBlockVia]
      }}
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {{
        set layer [$shape getTechLayer]
        if {{$layer ne "NULL" && [$layer getType] eq "CUT"}} {{
          incr cuts
          set cut_layer [$layer getName]
        }}
      }}
      if {{[$via hasParams]}} {{
        set params [$via getViaParams]
        set cuts [expr {{[$params getNumCutRows] * [$params getNumCutCols]}}]
        set cut_layer [[$params getCutLayer] getName]
      }}
      puts $out "via $name $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts"
    }}
  }}
  # pads whose pins sit on a supply net
  foreach iterm [$net getITerms] {{
    set inst [$iterm getInst]
    if {{[string match sg13g2_IOPad* [[$inst getMaster] getName]]}} {{
      set outline [$inst getBBox]
      puts $out "pad $name [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]"
    }}
  }}
  # the IR check turns block pins into plain wires
  foreach port [$net getBTerms] {{
    foreach pin [$port getBPins] {{
      foreach box [$pin getBoxes] {{
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }}
    }}
  }}
}}
puts $out "units [$block getDbUnitsPerMicron]"
close $out
"""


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
    pads = defaultdict(list)
    units = None
    with open(table) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "units":
                units = float(words[1])
            elif words[0] == "wire":
                wires[(words[1], words[2])].append(tuple(int(value) for value in words[3:7]))
            elif words[0] == "via":
                vias[(words[1], words[2])].append((tuple(int(value) for value in words[3:7]), int(words[7])))
            elif words[0] == "pad":
                pads[words[1]].append(tuple(int(value) for value in words[2:6]))
    if not units:
        fail(f"{table} has no database units")
    return wires, vias, pads, units


class Index:
    """Boxes of one net and layer, bucketed on a coarse grid."""

    def __init__(self, items, step):
        self.step = step
        self.buckets = defaultdict(list)
        for item in items:
            box = item[0]
            for column in range(box[0] // step, box[2] // step + 1):
                for row in range(box[1] // step, box[3] // step + 1):
                    self.buckets[(column, row)].append(item)

    def near(self, point):
        return self.buckets.get((point[0] // self.step, point[1] // self.step), [])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", nargs="?", default="build/signoff/mangabey")
    parser.add_argument("--config", default="signoff/mangabey.toml")
    parser.add_argument("--odb", help="the routed database that the IR check read, by default the configuration's")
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
        try:
            with open(arguments.config, "rb") as stream:
                config = tomllib.load(stream)
            odb = config["files"]["odb"]
            # entries of [vars], as the sign-off run was given them (SIGNOFF_STAGE) or by default
            values = dict(config.get("vars", {}))
            if "SIGNOFF_STAGE" in os.environ:
                values["stage"] = os.environ["SIGNOFF_STAGE"]
            for name, value in values.items():
                odb = odb.replace(f"${name}", str(value))
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            fail(f"the database is not named in {arguments.config} ({error})")
    for path in (odb, arguments.lef):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    layers, kinds, limits = read_limits(arguments.lef)
    routing = [layer for layer in layers if kinds[layer] == "ROUTING"]
    cut_between = {}
    for position, layer in enumerate(layers):
        if kinds[layer] == "CUT" and 0 < position < len(layers) - 1:
            cut_between[frozenset((layers[position - 1], layers[position + 1]))] = layer

    # power and ground shapes from the database
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    shapes = work / "shapes.txt"
    script = work / "shapes.tcl"
    script.write_text(SHAPES_TCL.format(odb=odb, table=shapes))
    run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                         capture_output=True, text=True)
    (work / "shapes.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not shapes.is_file():
        fail(f"the shapes of {odb} could not be read, see {work}/shapes.log")
    wires, vias, pads, units = read_shapes(shapes)
    step = int(20 * units)
    wire_index = {key: Index([(box,) for box in boxes], step) for key, boxes in wires.items()}
    via_index = {key: Index([(box, cuts, number) for number, (box, cuts) in enumerate(items)], step)
                 for key, items in vias.items()}

    results = []
    unmatched = []
    segments = 0
    pin_links = 0
    pad_links = 0
    for table in tables:
        net = table.name[: -len(".current.csv")]
        via_current = defaultdict(float)
        with open(table) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if not header or header[-1].strip() != "Current" or len(header) != 7:
                fail(f"{table} does not have the columns of analyze_power_grid -em_outfile")
            for row in rows:
                segments += 1
                layer0, layer1 = row[0].strip(), row[3].strip()
                point0 = tuple(round(float(value) * units) for value in row[1:3])
                point1 = tuple(round(float(value) * units) for value in row[4:6])
                current = abs(float(row[6]))
                if any(inside(point, box) for point in (point0, point1) for box in pads.get(net, [])):
                    # a pad's own pin, whose current the sign-off run leaves out too
                    pad_links += 1
                    continue
                if layer0 == layer1 and point0[0] != point1[0] and point0[1] != point1[1]:
                    # a slanted segment joins a rail to a cell's own supply pin, which is not part of the grid
                    pin_links += 1
                    continue
                if layer0 == layer1:
                    if layer0 not in limits:
                        unmatched.append(f"{net} {layer0} has no current limit")
                        continue
                    horizontal = point0[1] == point1[1]
                    index = wire_index.get((net, layer0))
                    widths = [(box[3] - box[1]) if horizontal else (box[2] - box[0])
                              for (box,) in (index.near(point0) if index else [])
                              if inside(point0, box) and inside(point1, box)]
                    if not widths and not any(inside(point, box) for point in (point0, point1)
                                              for (box,) in (index.near(point) if index else [])):
                        # neither end is on the grid, so the segment lies inside a cell's own supply pin
                        pin_links += 1
                        continue
                    if not widths:
                        unmatched.append(f"{net} {layer0} {row[1]},{row[2]} to {row[4]},{row[5]}")
                        continue
                    width = max(widths) / units
                    allowed = limits[layer0] * width * 1e-3
                    results.append((current / allowed, net, layer0, f"{row[1]},{row[2]}", current, allowed,
                                    f"{width:g} um wide"))
                else:
                    cut = cut_between.get(frozenset((layer0, layer1)))
                    index = via_index.get((net, cut))
                    found = [number for box, _, number in (index.near(point0) if index else [])
                             if inside(point0, box) or inside(point1, box)]
                    if not cut or not found:
                        unmatched.append(f"{net} via {layer0}-{layer1} at {row[1]},{row[2]}")
                        continue
                    # a via array may be one segment or several in parallel, so the currents add up per via
                    via_current[(cut, found[0])] += current
        for (cut, index), current in via_current.items():
            box, cuts = vias[(net, cut)][index]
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
    worst = {}
    for result in results:
        worst.setdefault(result[2], result)
    for layer in [layer for layer in layers if layer in worst]:
        ratio, net, _, where, current, allowed, shape = worst[layer]
        print(f"{layer}: worst {ratio * 100:.1f}% of the limit, {current * 1e3:.4g} mA of {allowed * 1e3:.4g} mA "
              f"({shape}) on {net} at {where}")
    for ratio, net, layer, where, current, allowed, shape in over[:10]:
        print(f"over: {net} {layer} at {where}: {current * 1e3:.4g} mA, limit {allowed * 1e3:.4g} mA ({shape})")
    if pin_links:
        print(f"note: {pin_links} segments inside or into cells' own supply pins are left out")
    if pad_links:
        print(f"note: {pad_links} segments and vias that end inside a pad on its supply net are left out")
    for item in unmatched[:5]:
        print(f"unmatched: {item}")

    seconds = time.time() - start
    if not results:
        fail(f"no segment in {len(tables)} files ({seconds:.0f} s)")
    if unmatched:
        fail(f"{len(unmatched)} of {segments} segments match no shape of {odb} ({seconds:.0f} s)")
    if over:
        fail(f"{len(over)} of {len(results)} wires and vias over the DC limit, worst {over[0][0] * 100:.0f}% "
             f"({seconds:.0f} s)")
    print(f"PASS current density: {len(results)} wires and vias on {len(tables)} nets, worst "
          f"{results[0][0] * 100:.1f}% of the DC limit ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
