#!/usr/bin/env python3
import argparse
import sys

SHOWN = 5


def read_capture(path):
    flops = {}
    order = []
    count = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "end":
                count = int(fields[1])
                break
            name, chain, position, held, captured = fields[:5]
            flops[name] = (int(chain), int(position), held, captured, "masked" in fields[5:])
            order.append(name)
    if count is None:
        raise ValueError(f"{path} has no end line, so the simulation did not finish writing it")
    if count != len(order) or len(flops) != len(order):
        raise ValueError(f"{path} lists {len(order)} flops ({len(flops)} names) against {count} unloaded")
    return flops, order


def compare(expected_path, actual_path):
    expected, order = read_capture(expected_path)
    actual, _ = read_capture(actual_path)
    problems = []

    if missing := [name for name in order if name not in actual]:
        problems.append(f"{len(missing)} flops missing from {actual_path}: {' '.join(missing[:SHOWN])}")
    if extra := sorted(set(actual) - set(expected)):
        problems.append(f"{len(extra)} flops not in {expected_path}: {' '.join(extra[:SHOWN])}")
    common = [name for name in order if name in actual]

    # both runs must have loaded the same pattern into the same chain positions
    moved = [name for name in common if expected[name][:3] != actual[name][:3]]
    if moved:
        problems.append(f"{len(moved)} flops at another chain position or loaded otherwise: {' '.join(moved[:SHOWN])}")
    remasked = [name for name in common if expected[name][4] != actual[name][4]]
    if remasked:
        problems.append(f"{len(remasked)} flops masked in one netlist only: {' '.join(remasked[:SHOWN])}")

    judged = [name for name in common if not expected[name][4] and not actual[name][4]]
    unknown = [name for name in judged if expected[name][3] not in "01" or actual[name][3] not in "01"]
    differ = [name for name in judged if name not in unknown and expected[name][3] != actual[name][3]]
    for name in (differ + unknown)[:SHOWN]:
        chain, position, held, _, _ = expected[name]
        print(f"capture: {name} (chain {chain} bit {position}, loaded {held}) expected {expected[name][3]},"
              f" got {actual[name][3]}")
    if differ:
        problems.append(f"{len(differ)} of {len(judged)} bits differ, first {' '.join(differ[:SHOWN])}")
    if unknown:
        problems.append(f"{len(unknown)} of {len(judged)} bits unknown, first {' '.join(unknown[:SHOWN])}")

    masked = len(common) - len(judged)
    if problems:
        for problem in problems[1:]:
            print(f"capture: {problem}")
        print(f"FAIL scan capture: {problems[0]}")
        return 1
    print(f"PASS scan capture: {len(judged)} flops equal to the expected capture and known, {masked} SRAM read flops masked")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expected")
    parser.add_argument("actual")
    arguments = parser.parse_args()
    try:
        return compare(arguments.expected, arguments.actual)
    except (OSError, ValueError) as error:
        print(f"FAIL scan capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
