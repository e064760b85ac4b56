#!/usr/bin/env python3
"""Summarize the failing setup endpoints that scripts/grade_endpoints.tcl listed: counts and worst slack by
kind and by unit, and a slack histogram.

Usage: grade_summary.py ENDPOINTS.tsv [--bound NS]   (endpoints at or below the bound count; default 0)
A file without its closing 'end' row, or with a row that does not parse, stops the script.
"""
import re
import sys


KINDS = ["interpolator, register to register", "interpolator to solver", "solver divides",
         "solver, other register to register", "SRAM read (data out to read register)",
         "SRAM write (address, data and enables in)", "clock-gate enables", "ports (inputs)", "ports (outputs)", "other"]


def unit(name):
    if "/" not in name:
        return "ports"
    head = name.split("/")[0]
    return re.sub(r"\[\d+\]", "[*]", head)


def kind(start, end, row_kind):
    if row_kind == "output" or "/" not in end:
        return "ports (outputs)"
    if "/" not in start:
        return "ports (inputs)"
    if "/u_macro/A_DOUT" in start:
        return "SRAM read (data out to read register)"
    if "/u_macro/" in end:
        return "SRAM write (address, data and enables in)"
    if end.endswith("/GATE") or "u_icg" in end:
        return "clock-gate enables"
    if "u_interpolator" in start and "u_interpolator" in end:
        return "interpolator, register to register"
    if "u_newton_solver" in end and "u_divider" in end:
        return "solver divides"
    if "u_interpolator" in start and "u_newton_solver" in end:
        return "interpolator to solver"
    if "u_newton_solver" in start and "u_newton_solver" in end:
        return "solver, other register to register"
    return "other"


def main(argv):
    if not argv:
        raise SystemExit(__doc__)
    bound = 0.0
    if "--bound" in argv:
        bound = float(argv[argv.index("--bound") + 1])
    rows, closed = [], False
    with open(argv[0]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack_ns", "start", "end", "start_clock", "end_clock", "kind"]:
            raise SystemExit(f"grade_summary: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                if len(fields) != 2 or int(fields[1]) != len(rows):
                    raise SystemExit(f"grade_summary: line {number}: end row says {fields[1:]}, {len(rows)} rows read")
                closed = True
                break
            if len(fields) != 6:
                raise SystemExit(f"grade_summary: line {number} does not parse: {line!r}")
            rows.append((float(fields[0]), fields[1], fields[2], fields[5]))
    if not closed:
        raise SystemExit("grade_summary: the list has no end row, so it may be cut off")
    failing = [r for r in rows if r[0] <= bound]
    print(f"endpoints at or below {bound:+.2f} ns: {len(failing)}")
    if not failing:
        return
    print(f"worst {min(r[0] for r in failing):+.3f} ns, total {sum(r[0] for r in failing):+.2f} ns")
    for title, key in (("by kind", lambda r: kind(r[1], r[2], r[3])), ("by unit of the endpoint", lambda r: unit(r[2]))):
        groups = {name: [] for name in KINDS} if title == "by kind" else {}
        for r in failing:
            groups.setdefault(key(r), []).append(r[0])
        print(f"\n{title}:")
        for name, slacks in sorted(groups.items(), key=lambda item: min(item[1], default=0.0)):
            worst = f"worst {min(slacks):+.3f} ns" if slacks else "none failing  "
            print(f"  {len(slacks):5d}  {worst}  {name}")
    print("\nslack histogram (ns):")
    edges = [-0.6, -0.5, -0.4, -0.3, -0.2, -0.1, 0.0]
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for r in failing if low < r[0] <= high)
        print(f"  ({low:+.1f}, {high:+.1f}]  {count:5d}  {'#' * ((count + 4) // 5)}")
    below = sum(1 for r in failing if r[0] <= edges[0])
    if below:
        print(f"  at or below {edges[0]:+.1f}  {below:5d}")


if __name__ == "__main__":
    main(sys.argv[1:])
