#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SIDES = (("max", "setup"), ("min", "hold"))

# group, label, pins that the group ends at (for the check against the run's own endpoint slacks)
PORT_GROUPS = (
    ("event_input", "evt_in_data, evt_in_frame", None),
    ("event_output", "evt_out_data, evt_out_frame", r"evt_out_data\[\d\]|evt_out_frame"),
    ("evt_in_busy", "evt_in_busy", r"evt_in_busy"),
    ("ring_input", "ring_in, ring_update", None),
    ("ring_output", "ring_out", r"ring_out"),
    ("alert", "alert", r"alert"),
)
SENSOR_GROUPS = (
    ("sensor_start", "u_sensor/start", r"u_sensor/start"),
    ("sensor_select", "u_sensor/sel[1:0]", r"u_sensor/sel\[\d\]"),
    ("sensor_code", "from u_sensor/code[9:0]", None),
    ("sensor_done", "from u_sensor/done", None),
)

# The reports round slack to four decimals and sta.tsv to six. A session of our own on the run's views agreed with
# sta.tsv to the last digit on signoff-6, so the session tolerance only absorbs rounding.
REPORT_TOLERANCE_NS = 0.0001
SESSION_TOLERANCE_NS = 0.001

ROOT = Path(__file__).resolve().parent.parent


class ExcerptError(Exception):
    pass


def shown(path):
    path = Path(path).resolve()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return path.name


def read_text(path):
    if not path.is_file():
        raise ExcerptError(f"missing {path}")
    return path.read_text()


def report_paths(path, side):
    text = read_text(path)
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise ExcerptError(f"no path in {path}")
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)\s+\(([^)]*)\)", block, re.M)
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and kind and slack):
            raise ExcerptError(f"unparsed path in {path}: {block.splitlines()[0]}")
        if kind.group(1) != side:
            raise ExcerptError(f"{path} holds a {kind.group(1)} path")
        check = re.match(r"(\w+) check", end.group(2))
        if check:
            role = check.group(1)
        elif "output port" in end.group(2):
            role = "output " + dict(SIDES)[side]
        else:
            role = dict(SIDES)[side]
        paths.append((float(slack.group(1)), role, start.group(1), end.group(1)))
    return paths


def sta_facts(path):
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "end":
        raise ExcerptError(f"{path} is cut short")
    worst = {}
    endpoints = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            endpoints.append((fields[1], float(fields[4]), fields[5], fields[6]))
    for side, _ in SIDES:
        if side not in worst:
            raise ExcerptError(f"no worst {side} slack in {path}")
    return worst, endpoints


def worst_paths(run):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            folder = run / "timing" / mode / corner
            worst, _ = sta_facts(folder / "sta.tsv")
            for side, word in SIDES:
                slack, role, start, end = min(report_paths(folder / f"{word}.rpt", side))
                if abs(slack - worst[side]) > REPORT_TOLERANCE_NS:
                    raise ExcerptError(f"{folder}/{word}.rpt gives {slack:.4f} ns, sta.tsv {worst[side]:.6f} ns")
                rows.append((mode, corner, role, f"{slack:.3f}", start, end))
    return rows


def run_session(command, run, corner, sdc, work):
    work.mkdir(parents=True, exist_ok=True)
    output = work / f"{corner}.tsv"
    log = work / f"{corner}.log"
    if output.exists():
        output.unlink()
    environment = dict(os.environ, TIMING_RUN=str(run), TIMING_CORNER=corner, TIMING_OUT=str(output), TIMING_SDC=sdc)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(command) + ["scripts/timing_excerpt.tcl"], cwd=ROOT, env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    errors = [line for line in log.read_text().splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if status != 0 or errors or not output.is_file():
        raise ExcerptError(f"session for {corner} failed (see {log}): {errors[0] if errors else f'exit {status}'}")
    lines = output.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ExcerptError(f"{output} is cut short")
    worst = {}
    paths = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "path":
            paths[fields[1], fields[2]] = (float(fields[3]), fields[4], fields[5])
    for group, _, _ in PORT_GROUPS + SENSOR_GROUPS:
        for side, _ in SIDES:
            if (group, side) not in paths:
                raise ExcerptError(f"{output} has no {side} path for {group}")
    return worst, paths


# The session must time the layout as the sign-off run did, or its budgets belong to another design.
def compare_session(run, corner, worst, paths):
    facts = run / "timing" / "func" / corner / "sta.tsv"
    run_worst, endpoints = sta_facts(facts)
    for side, word in SIDES:
        if abs(worst[side] - run_worst[side]) > SESSION_TOLERANCE_NS:
            raise ExcerptError(f"{corner}: worst {word} {worst[side]:.6f} ns here, {run_worst[side]:.6f} ns in {facts}")
    for group, _, ends in PORT_GROUPS + SENSOR_GROUPS:
        for side, word in SIDES:
            slack, start, end = paths[group, side]
            if ends is None:
                bounds = [row[1] for row in endpoints if row[0] == side and row[3] == start]
                if bounds and slack > min(bounds) + SESSION_TOLERANCE_NS:
                    raise ExcerptError(f"{corner}: {group} {word} {slack:.6f} ns here, {min(bounds):.6f} ns in {facts}")
                continue
            matched = [row[1] for row in endpoints if row[0] == side and re.fullmatch(ends, row[2])]
            if not matched:
                raise ExcerptError(f"{corner}: no {word} endpoint of {group} in {facts}")
            if abs(slack - min(matched)) > SESSION_TOLERANCE_NS:
                raise ExcerptError(f"{corner}: {group} {word} {slack:.6f} ns here, {min(matched):.6f} ns in {facts}")


def table(headers, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if index in right else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def budget_table(groups, sessions):
    headers = ["pins"] + [f"{corner.split('_')[0]} {word}" for corner in CORNERS for _, word in SIDES]
    rows = []
    for group, label, _ in groups:
        rows.append([label] + [f"{sessions[corner][1][group, side][0]:.3f}" for corner in CORNERS for side, _ in SIDES])
    return table(headers, rows, right=range(1, len(headers)))


def excerpt(name, run, sdc, worst_rows, sessions):
    report = json.loads(read_text(run / "report.json"))
    database = [(path, digest) for path, digest in report.get("inputs", {}).items() if path.endswith(".odb")]
    if len(database) != 1:
        raise ExcerptError(f"{run}/report.json names {len(database)} databases")
    title = f"{name} timing"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Generated by scripts/timing_excerpt.py from the sign-off run folder {shown(run)} (signoff "
        f"{report['version']}, verdict {report['verdict']}, database {database[0][0]} with SHA-256 "
        f"{database[0][1][:12]}). The port and sensor budgets come from scripts/timing_excerpt.tcl on the run's "
        f"layout/final.odb and parasitics with {sdc}, one session for each corner. Slacks are in ns.",
        "",
        "Worst paths",
        "-----------",
        "",
    ]
    lines += table(["mode", "corner", "check", "slack", "startpoint", "endpoint"], worst_rows, right=(3,))
    lines += [
        "",
        "Port budgets in mode func",
        "-------------------------",
        "",
        "Worst slack over the paths from the input ports and to the output ports.",
        "",
    ]
    lines += budget_table(PORT_GROUPS, sessions)
    lines += [
        "",
        "Sensor interface in mode func",
        "-----------------------------",
        "",
        "Setup and hold at the sensor's start and select pins, and the worst slack of the paths from its code and "
        "done pins.",
        "",
    ]
    lines += budget_table(SENSOR_GROUPS, sessions)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--out", required=True, help="excerpt to write")
    parser.add_argument("--name", help="run name for the title; default from --out without -timing")
    parser.add_argument("--sdc", default="constraints/mangabey_func.sdc")
    parser.add_argument("--work", help="folder for the sessions' tables and logs; default build/timing/NAME")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    arguments = parser.parse_args()

    started = time.time()
    run = Path(arguments.run).resolve()
    out = Path(arguments.out)
    name = arguments.name or re.sub(r"-timing$", "", out.stem)
    work = Path(arguments.work) if arguments.work else ROOT / "build" / "timing" / name
    try:
        if not (ROOT / arguments.sdc).is_file():
            raise ExcerptError(f"missing {arguments.sdc}")
        worst_rows = worst_paths(run)
        sessions = {}
        for corner in CORNERS:
            sessions[corner] = run_session(arguments.openroad, run, corner, arguments.sdc, work.resolve())
            compare_session(run, corner, *sessions[corner])
        text = excerpt(name, run, arguments.sdc, worst_rows, sessions)
    except ExcerptError as error:
        print(f"FAIL timing excerpt: {error}", file=sys.stderr)
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    partial.write_text(text)
    partial.replace(out)
    print(f"wrote {out}, {text.count(chr(10))} lines, in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
