#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Q", "Q_N", "X", "Y", "p2c", "c2p_out", "GCLK"}
NET = re.compile(r"\\\S+|[\w\[\]]+")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text.split(");", 1)[1]
    cells = {}
    sinks = defaultdict(list)
    drivers = {}
    memory_outputs = set()
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "inout"):
            continue
        cell, name, connections = match.groups()
        pins = dict(PIN.findall(connections))
        cells[name.strip()] = (cell, pins)
        if cell.startswith("RM_IHPSG13") and "A_DOUT" in pins:
            memory_outputs.update(NET.findall(pins["A_DOUT"]))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name.strip(), pin)
            else:
                sinks[net].append((name.strip(), pin))
    return cells, sinks, drivers, memory_outputs


def is_flop(cell):
    return cell.startswith("sg13g2_sdf")


# hold repair adds delay cells, which pass data as buffers do
def is_buffer(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def source(cells, drivers, net):
    driver = drivers.get(net)
    while driver is not None and is_buffer(cells[driver[0]][0]):
        driver = drivers.get(cells[driver[0]][1]["A"])
    return driver


def buffers_before(cells, drivers, net):
    count = 0
    driver = drivers.get(net)
    while driver is not None and is_buffer(cells[driver[0]][0]):
        count += 1
        driver = drivers.get(cells[driver[0]][1]["A"])
    return count


# the clock tree puts buffers between the inverter and a falling-edge flop
def falling(cells, drivers, name):
    driver = source(cells, drivers, cells[name][1].get("CLK"))
    return driver is not None and cells[driver[0]][0].startswith("sg13g2_inv")


def reads_memory(cells, drivers, memory_outputs, name):
    net = cells[name][1].get("D")
    while net not in memory_outputs:
        driver = drivers.get(net)
        if driver is None or not is_buffer(cells[driver[0]][0]):
            return False
        net = cells[driver[0]][1]["A"]
    return True


def next_stage(cells, sinks, net, mux):
    # scan data may pass repair buffers and hold delay cells between two flops
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in sinks.get(current, []):
            cell = cells[name][0]
            if pin == "SCD" and is_flop(cell):
                found.append(name)
            elif name == mux and pin == "A1":
                found.append(name)
            elif is_buffer(cell) and pin == "A":
                pending.append(cells[name][1]["X"])
    return found


def trace(cells, sinks, chain):
    pad = f"u_pad_evt_in_data_{chain}"
    mux = f"u_scan_out_mux_{chain}"
    if pad not in cells or mux not in cells:
        raise ValueError(f"chain {chain}: {pad} or {mux} is not in the netlist")
    members = []
    net = cells[pad][1]["p2c"]
    while True:
        found = next_stage(cells, sinks, net, mux)
        if len(found) != 1:
            where = members[-1] if members else pad
            listed = f": {' '.join(found[:4])}" if found else ""
            raise ValueError(f"chain {chain} does not trace: {len(found)} scan successors after {where}{listed}")
        if found[0] == mux:
            return members
        if found[0] in members or len(members) > len(cells):
            raise ValueError(f"chain {chain} does not trace: loop at {found[0]}")
        members.append(found[0])
        net = cells[found[0]][1]["Q"]


def reported_lengths(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+): (\d+) flops, first (\S+), last (\S+),", line)
            if match:
                lengths[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--capture-mask", required=True)
    parser.add_argument("--unload-names", required=True)
    arguments = parser.parse_args()

    cells, sinks, drivers, memory_outputs = read_netlist(arguments.netlist)
    reported = reported_lengths(arguments.report)
    flops = {name for name, (cell, _) in cells.items() if is_flop(cell)}
    problems = []
    plusargs = []
    covered = set()
    divider_chain = -1
    mask = defaultdict(int)
    masked = 0
    unload_order = {}

    for chain in range(arguments.chains):
        try:
            members = trace(cells, sinks, chain)
        except ValueError as error:
            problems.append(str(error))
            continue
        covered.update(members)
        edges = [falling(cells, drivers, name) for name in members]
        rising = edges.count(False)
        # A falling-edge flop anywhere but first would merge with the flop before it in every shift.
        for position, edge in enumerate(edges):
            if edge and position != 0:
                problems.append(f"chain {chain}: falling-edge flop {members[position]} at position {position}, not first")
        if edges and edges[0]:
            divider_chain = chain
        # the report escapes brackets as Tcl does, the netlist as Verilog does
        ends = tuple(name.lstrip("\\").replace("\\", "") for name in (members[0], members[-1]))
        expected = reported.get(chain)
        if expected is None or expected[0] != len(members) or tuple(name.replace("\\", "") for name in expected[1:]) != ends:
            problems.append(f"chain {chain}: {len(members)} flops from {ends[0]} to {ends[1]} traced, the chain report has {expected}")
        print(f"chain {chain}: {len(members)} flops ({rising} rising edge), first {members[0]}, last {members[-1]}")
        buffers = buffers_before(cells, drivers, cells[f"u_scan_out_mux_{chain}"][1]["A1"])
        buffers += sum(buffers_before(cells, drivers, cells[name][1]["SCD"]) for name in members)
        print(f"chain {chain}: {buffers} buffers and delay cells on the scan path")
        plusargs.append(f"+length{chain}={rising}")

        # bit c of the unload comes from the rising-edge flop c places before the scan output
        shifted = [name for name, edge in zip(members, edges) if not edge]
        unload_order[chain] = [name.lstrip("\\") for name in reversed(shifted)]
        for cycle, name in enumerate(reversed(shifted)):
            if reads_memory(cells, drivers, memory_outputs, name):
                mask[cycle] |= 1 << chain
                masked += 1

    if missing := flops - covered:
        problems.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    if divider_chain < 0:
        problems.append("no chain starts with a falling-edge flop")
    plusargs.append(f"+divider_chain={divider_chain}")
    if not memory_outputs:
        problems.append("no SRAM read data found in the netlist")
    print(f"{masked} flops take SRAM read data in capture")

    # flops that take SRAM read data, one hex word of chain bits per unload cycle
    longest = max((int(argument.split("=")[1]) for argument in plusargs if argument.startswith("+length")), default=0)
    with open(arguments.capture_mask, "w") as stream:
        stream.write("".join(f"{mask[cycle]:x}\n" for cycle in range(longest)))
    plusargs.append(f"+capture_mask={arguments.capture_mask}")

    # flop names in the order of the unload, for the capture file
    with open(arguments.unload_names, "w") as stream:
        for cycle in range(longest):
            for chain, names in sorted(unload_order.items()):
                if cycle < len(names):
                    stream.write(f"{chain} {cycle} {names[cycle]}\n")
    plusargs.append(f"+unload_names={arguments.unload_names}")

    for problem in problems:
        print(f"error: {problem}")
    with open(arguments.plusargs, "w") as stream:
        stream.write("\n".join(plusargs) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
