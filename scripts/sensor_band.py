#!/usr/bin/env python3
"""Wires and vias over the temperature sensor, read from a routed DEF.

The specification's temperature sensor blocks Metal1 to Metal5. This script reads the routed DEF, the
technology LEF (via and layer definitions) and the sensor's LEF (its size), places the sensor's outline
where the DEF puts its instance, and counts the wire segments and vias of every net, power nets
included, whose shapes overlap the outline with a positive area on the layers given (Metal2 to Metal5 by
default). It counts them twice: over the whole outline, and in the band along the north edge between
y = 178.5 um and the top (the band that an earlier abstract left open on Metal2 to Metal5).

A net joined to a sensor pin is the sensor's own; its Metal2 wires may lie over the outline, since the
pins are Metal2 shapes at the north edge that are reached from there. With --check the script fails on
any other shape over the outline: a wire of another net on any of the layers, a wire of an own net above
Metal2, or a via (a via onto a pin from above would land on the block's metal).

It fails, too, on what it cannot read: a missing file, instance or macro, an orientation other than N,
an unknown layer or via, or a routing statement it does not parse.

With --bad-copy OUT it writes a copy of the DEF with one Metal3 wire laid across the band on the first
routed net, the bad input on which --check must fail, and checks nothing.

Usage: sensor_band.py --def DEF --lef TECH_LEF --macro-lef SENSOR_LEF [--inst u_sensor]
                      [--layers Metal2-Metal5] [--band 178.5] [--check | --bad-copy OUT]
"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL sensor band: {message}")
    sys.exit(1)


def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_lef(paths):
    """Via shapes (name -> [(layer, box)]), routing layer widths and macro sizes, in microns."""
    vias, widths, sizes, layer_order = {}, {}, {}, []
    blocks = {"SITE", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"}
    for path in paths:
        toks = tokens_of(path)
        i = 0
        while i < len(toks):
            word = toks[i].upper()
            if word in ("LAYER", "VIA", "MACRO") or word in blocks:
                name = toks[i + 1] if word not in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") else word
                j = i + 1
                while j < len(toks) - 1 and not (toks[j].upper() == "END" and toks[j + 1].upper() == name.upper()):
                    j += 1
                body = toks[i + 2:j]
                i = j + 2
                if word == "LAYER":
                    kinds = [body[k + 1].upper() for k in range(len(body) - 1) if body[k].upper() == "TYPE"]
                    if kinds and kinds[0] in ("ROUTING", "CUT"):
                        layer_order.append(name)
                    for k in range(1, len(body) - 1):
                        if body[k].upper() == "WIDTH" and body[k - 1] == ";":
                            widths[name] = float(body[k + 1])
                            break
                elif word == "VIA":
                    shapes, layer = [], None
                    for k in range(len(body)):
                        if body[k].upper() == "LAYER":
                            layer = body[k + 1]
                        elif body[k].upper() == "RECT":
                            box = [float(v) for v in body[k + 1:k + 5]]
                            shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]),
                                                   max(box[0], box[2]), max(box[1], box[3]))))
                    vias[name] = shapes
                elif word == "MACRO":
                    for k in range(len(body)):
                        if body[k].upper() == "SIZE":
                            sizes[name] = (float(body[k + 1]), float(body[k + 3]))
                            break
                continue
            i += 1
    return vias, widths, sizes, layer_order


def layer_range(spec, order):
    first, _, last = spec.partition("-")
    last = last or first
    routing = [name for name in order if name.lower().startswith("metal")]
    if first not in routing or last not in routing:
        fail(f"layers {spec} are not routing layers of the technology LEF ({', '.join(routing)})")
    return routing[routing.index(first):routing.index(last) + 1]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def section(toks, name):
    try:
        start = next(i for i in range(len(toks) - 1) if toks[i] == name and toks[i + 1] != ";" and (i == 0 or toks[i - 1] == ";" or (i > 1 and toks[i - 2] == "END")))
    except StopIteration:
        return None
    end = next((i for i in range(start, len(toks) - 1) if toks[i] == "END" and toks[i + 1] == name), None)
    if end is None:
        fail(f"DEF section {name} has no END")
    return toks[start:end]


def read_def_vias(toks, units, tech_vias):
    vias = dict(tech_vias)
    body = section(toks, "VIAS")
    if body is None:
        return vias
    i = 3
    while i < len(body):
        if body[i] != "-":
            i += 1
            continue
        name = body[i + 1]
        j = i + 2
        statement = []
        while j < len(body) and body[j] != ";":
            statement.append(body[j])
            j += 1
        shapes = []
        if "VIARULE" in statement:
            params = {}
            k = 0
            while k < len(statement):
                if statement[k] == "+":
                    key = statement[k + 1]
                    values = []
                    k += 2
                    while k < len(statement) and statement[k] != "+":
                        values.append(statement[k])
                        k += 1
                    params[key] = values
                else:
                    k += 1
            try:
                cut_w, cut_h = (float(v) / units for v in params["CUTSIZE"])
                bottom, cut, top = params["LAYERS"]
                space_x, space_y = (float(v) / units for v in params["CUTSPACING"])
                bx, by, tx, ty = (float(v) / units for v in params["ENCLOSURE"])
            except (KeyError, ValueError):
                fail(f"DEF via {name} has a VIARULE form this script does not read")
            rows, cols = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
            ox, oy = (float(v) / units for v in params.get("ORIGIN", ["0", "0"]))
            w = cols * cut_w + (cols - 1) * space_x
            h = rows * cut_h + (rows - 1) * space_y
            core = (ox - w / 2, oy - h / 2, ox + w / 2, oy + h / 2)
            shapes = [(cut, core), (bottom, (core[0] - bx, core[1] - by, core[2] + bx, core[3] + by)),
                      (top, (core[0] - tx, core[1] - ty, core[2] + tx, core[3] + ty))]
        else:
            k = 0
            while k < len(statement):
                if statement[k] == "RECT":
                    layer = statement[k + 1]
                    m = k + 2
                    if statement[m] == "+":
                        m += 3
                    nums = [float(v) / units for v in statement[m:m + 6] if v not in ("(", ")")][:4]
                    shapes.append((layer, (min(nums[0], nums[2]), min(nums[1], nums[3]), max(nums[0], nums[2]), max(nums[1], nums[3]))))
                    k = m
                elif statement[k] == "POLYGON":
                    fail(f"DEF via {name} has a polygon, which this script does not read")
                else:
                    k += 1
        vias[name] = shapes
        i = j + 1
    return vias


def route_shapes(statement, units, widths, vias, special, net):
    """Shapes of one net's routing: yields (kind, layer, box, via name)."""
    k = 0
    n = len(statement)
    while k < n:
        word = statement[k]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            k += 1
            if k >= n:
                fail(f"net {net}: routing statement ends after {word}")
            layer = statement[k]
            if layer not in widths:
                fail(f"net {net}: unknown routing layer {layer}")
            k += 1
            width = widths[layer]
            if special and k < n and re.fullmatch(r"-?\d+", statement[k]):
                width = float(statement[k]) / units
                k += 1
            previous = None
            while k < n and statement[k] not in ("NEW", "+"):
                word = statement[k]
                if word == "(":
                    close = statement.index(")", k)
                    values = statement[k + 1:close]
                    if len(values) not in (2, 3):
                        fail(f"net {net}: point {' '.join(values)} not parsed")
                    x = previous[0] if values[0] == "*" else float(values[0]) / units
                    y = previous[1] if values[1] == "*" else float(values[1]) / units
                    extension = width / 2 if len(values) == 2 else float(values[2]) / units
                    if previous is not None and (x, y) != previous[:2]:
                        x0, y0, e0 = previous
                        half = width / 2
                        if x == x0:
                            box = (x - half, min(y, y0) - (e0 if y0 < y else extension), x + half, max(y, y0) + (extension if y > y0 else e0))
                        elif y == y0:
                            box = (min(x, x0) - (e0 if x0 < x else extension), y - half, max(x, x0) + (extension if x > x0 else e0), y + half)
                        else:
                            fail(f"net {net}: diagonal wire not parsed")
                        yield ("wire", layer, box, None)
                    previous = (x, y, extension)
                    k = close + 1
                elif word == "RECT":
                    nums = [float(v) / units for v in statement[k + 1:k + 7] if v not in ("(", ")")][:4]
                    if previous is None or len(nums) != 4:
                        fail(f"net {net}: RECT patch not parsed")
                    x0, y0 = previous[:2]
                    yield ("wire", layer, (x0 + nums[0], y0 + nums[1], x0 + nums[2], y0 + nums[3]), None)
                    k += 7
                elif word == "VIRTUAL":
                    close = statement.index(")", k)
                    values = statement[k + 2:close]
                    x = previous[0] if values[0] == "*" else float(values[0]) / units
                    y = previous[1] if values[1] == "*" else float(values[1]) / units
                    previous = (x, y, width / 2)
                    k = close + 1
                elif word == "MASK":
                    k += 2
                elif word in ("TAPER",):
                    k += 1
                elif word in ("TAPERRULE", "STYLE", "SHAPE"):
                    k += 2
                elif word in vias:
                    if previous is None:
                        fail(f"net {net}: via {word} without a point")
                    x0, y0 = previous[:2]
                    for via_layer, box in vias[word]:
                        yield ("via", via_layer, (x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3]), f"{word}@{x0:.3f},{y0:.3f}")
                    k += 1
                    if k < n and statement[k] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        fail(f"net {net}: rotated via {word} not parsed")
                else:
                    fail(f"net {net}: routing word {word} not parsed")
        else:
            k += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--inst", default="u_sensor")
    parser.add_argument("--layers", default="Metal2-Metal5")
    parser.add_argument("--band", type=float, default=178.5)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--bad-copy")
    args = parser.parse_args()

    tech_vias, widths, sizes, order = read_lef(args.lef + [args.macro_lef])
    layers = layer_range(args.layers, order)
    toks = tokens_of(args.def_path)
    units = next((float(toks[i + 3]) for i in range(len(toks) - 3) if toks[i] == "UNITS" and toks[i + 1] == "DISTANCE"), None)
    if units is None:
        fail("the DEF has no UNITS DISTANCE")
    vias = read_def_vias(toks, units, tech_vias)

    components = section(toks, "COMPONENTS")
    if components is None:
        fail("the DEF has no COMPONENTS")
    place = None
    for i in range(len(components) - 1):
        if components[i] == "-" and components[i + 1] == args.inst:
            master = components[i + 2]
            j = i + 3
            while components[j] != ";":
                if components[j] in ("PLACED", "FIXED", "COVER"):
                    place = (float(components[j + 2]) / units, float(components[j + 3]) / units, components[j + 5], master)
                j += 1
            break
    if place is None:
        fail(f"instance {args.inst} is not placed in the DEF")
    x0, y0, orient, master = place
    if orient != "N":
        fail(f"instance {args.inst} has orientation {orient}; this script reads N only")
    if master not in sizes:
        fail(f"macro {master} has no SIZE in the LEF files given")
    width, height = sizes[master]
    outline = (x0, y0, x0 + width, y0 + height)
    band = (x0, y0 + args.band, x0 + width, y0 + height)
    print(f"sensor {args.inst} ({master}) outline ({outline[0]:.2f}, {outline[1]:.2f}) to ({outline[2]:.2f}, {outline[3]:.2f}) um; "
          f"band y {band[1]:.2f} to {band[3]:.2f} um; layers {', '.join(layers)}")

    if args.bad_copy:
        text = open(args.def_path).read()
        nets = text.find("\nNETS ")
        routed = text.find("+ ROUTED", nets)
        if nets < 0 or routed < 0:
            fail("the DEF has no routed net to copy a bad wire into")
        line_end = text.index("\n", routed)
        y = round((band[1] + band[3]) / 2 * units)
        wire = f"\n      NEW Metal3 ( {round((x0 + 10) * units)} {y} ) ( {round((x0 + 20) * units)} * )"
        open(args.bad_copy, "w").write(text[:line_end] + wire + text[line_end:])
        print(f"bad copy {args.bad_copy}: a Metal3 wire from x {x0 + 10:.2f} to {x0 + 20:.2f} um at y {y / units:.2f} um")
        return

    counts = {}
    offences = []
    for name in ("NETS", "SPECIALNETS"):
        body = section(toks, name)
        if body is None:
            if name == "NETS":
                fail("the DEF has no NETS")
            continue
        special = name == "SPECIALNETS"
        i = 3
        while i < len(body):
            if body[i] != "-":
                i += 1
                continue
            net = body[i + 1]
            j = i + 2
            while j < len(body) and body[j] != ";":
                j += 1
            statement = body[i + 2:j]
            own = any(statement[k] == "(" and statement[k + 1] == args.inst for k in range(len(statement) - 1))
            seen = set()
            for kind, layer, box, via in route_shapes(statement, units, widths, vias, special, net):
                if layer not in layers:
                    continue
                for area, region in (("outline", outline), ("band", band)):
                    if not overlap(box, region):
                        continue
                    key = (kind, via) if kind == "via" else (kind, layer, box)
                    if (area, key) in seen:
                        continue
                    seen.add((area, key))
                    label = layer if kind == "wire" else via.split("@")[0]
                    who = "own" if own else "other"
                    counts[(area, kind, label, who)] = counts.get((area, kind, label, who), 0) + 1
                    if area == "outline" and not (kind == "wire" and own and layer == layers[0]):
                        offences.append(f"{kind} of {'sensor net' if own else 'net'} {net} on {label} at "
                                        f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
            i = j + 1

    for area in ("outline", "band"):
        rows = sorted((k, v) for k, v in counts.items() if k[0] == area)
        total = {kind: sum(v for k, v in rows if k[1] == kind) for kind in ("wire", "via")}
        print(f"{area}: {total['wire']} wire segments, {total['via']} vias")
        for (_, kind, label, who), value in rows:
            print(f"  {area} {kind} {label} {who}: {value}")
    if args.check:
        for line in offences[:50]:
            print(f"  over the sensor: {line}")
        if offences:
            fail(f"{len(offences)} shapes over the sensor outline other than its own nets' {layers[0]} wires")
        print("PASS sensor band: over the sensor outline only the sensor's own nets' "
              f"{layers[0]} wires, no via and no other net")


if __name__ == "__main__":
    main()
