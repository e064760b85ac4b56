#!/usr/bin/env python3
"""Every routed wire of a signal or clock net in the final DEF lies on the signal routing layers.

Supply nets (SPECIALNETS), and the pins of pads and bond pads, are not wires of the NETS section and are not
judged. Metal1 is allowed for the router's pin access.
"""

import argparse
import re
import sys

ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/final/mangabey.def")
    parser.add_argument("--layers", default="Metal2-Metal5")
    arguments = parser.parse_args()

    bottom, top = arguments.layers.split("-")
    allowed = set(ORDER[:ORDER.index(top) + 1])
    try:
        handle = open(arguments.def_path)
    except OSError as error:
        sys.exit(f"FAIL routing layers: {error}")

    in_nets = False
    net = None
    nets = 0
    segments = 0
    outside = {}
    layer_token = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                nets += 1
            for layer in layer_token.findall(stripped):
                segments += 1
                if layer not in allowed:
                    outside.setdefault(net, set()).add(layer)
    if nets == 0 or segments == 0:
        sys.exit(f"FAIL routing layers: no routed net found in {arguments.def_path}")
    print(f"routing layers: {segments} routed segments on {nets} nets against {arguments.layers}")
    if outside:
        for name in sorted(outside)[:10]:
            print(f"  {name} on {' '.join(sorted(outside[name]))}")
        sys.exit(f"FAIL routing layers: {len(outside)} nets have wires outside {arguments.layers}")
    print(f"PASS routing layers: every signal and clock wire lies on {arguments.layers} (Metal1 for pin access)")


if __name__ == "__main__":
    main()
