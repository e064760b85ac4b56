#!/usr/bin/env python3
"""Fit the extracted wire capacitance per routing layer against the routed length of each net.

usage: fit_wire_cap.py DEF SPEF [--min-length UM]

The DEF gives each net's routed length by layer and its pin count; the SPEF gives its total capacitance
(C_UNIT applied, so a corner's scale is included). A least-squares fit over the nets longer than
--min-length gives fF/um per layer and fF per pin, printed beside the kit's estimate.
"""
import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
KIT_FF_PER_UM = {"Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431}


def read_def(path):
    lengths = {}
    pins = {}
    dbu = 1000
    in_nets = False
    name = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                lengths[name] = collections.Counter()
                pins[name] = text.count("(")
                continue
            if name is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if match:
                layer = match.group(1)
                previous = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    lengths[name][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
            elif text.startswith("("):
                pins[name] += text.count("(")
    if not in_nets:
        sys.exit(f"{path}: no NETS section")
    return {net: {layer: length / dbu for layer, length in counts.items()} for net, counts in lengths.items()}, pins


def read_spef(path):
    names = {}
    caps = {}
    unit = None
    with open(path) as source:
        in_map = False
        for line in source:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].strip()
            if line.startswith("*D_NET"):
                in_map = False
                _, net, cap = line.split()[:3]
                caps[names.get(net, net).replace("\\", "")] = float(cap) * unit
    if unit is None:
        sys.exit(f"{path}: no C_UNIT line")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=200.0)
    args = parser.parse_args()

    lengths, pins = read_def(args.def_file)
    caps = read_spef(args.spef_file)
    rows = []
    totals = []
    for net, by_layer in lengths.items():
        if net not in caps:
            continue
        row = [by_layer.get(layer, 0.0) for layer in LAYERS]
        if sum(row) < args.min_length:
            continue
        rows.append(row + [pins[net]])
        totals.append(caps[net])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets over {args.min_length} um matched between the DEF and the SPEF")

    matrix = np.array(rows)
    totals = np.array(totals)
    fit = np.linalg.lstsq(matrix, totals, rcond=None)[0]
    residual = np.median(np.abs(matrix @ fit - totals) / totals)
    print(f"nets fitted: {len(rows)} over {args.min_length:.0f} um; median relative residual {residual:.3f}")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer}: {value:.4f} fF/um, kit {KIT_FF_PER_UM[layer]:.4f}, ratio {value / KIT_FF_PER_UM[layer]:.2f}")
    print(f"pin: {fit[-1]:.3f} fF")


if __name__ == "__main__":
    main()
