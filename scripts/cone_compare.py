#!/usr/bin/env python3
"""Compare the fan-in cones of named registers in two gate-level netlists.

Each register whose name matches a pattern is looked up in both netlists, and its cone is
walked back through every input pin but the clock to registers, latches, macros and ports.
Every cell met must stand in both netlists with the same name, master and connections, and the
cone must end on the same registers, macros and ports. Any difference, a pattern that matches
no register, or a netlist that can't be read fails the check.

Usage: cone_compare.py --reference A.v --candidate B.v PATTERN...
A pattern is a register's instance name with * as the only wildcard.
"""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+|[^\s,]+")


def connections_of(path, pins):
    """{pin: net} of one cell; a bus pin's concatenation gives pin[i] for each bit, first the
    highest. A pin connection that can't be read fails the check."""
    connections = {}
    found = CONNECTION.findall(pins)
    if len(re.findall(r"\.\w+\s*\(", pins)) != len(found):
        raise SystemExit(f"{path}: can't read a pin connection in: {pins[:120]}")
    for pin, net in found:
        if net.startswith("{"):
            nets = NET.findall(net[1:-1])
            for index, bit_net in enumerate(nets):
                connections[f"{pin}[{len(nets) - 1 - index}]"] = bit_net.strip()
        else:
            connections[pin] = net.strip()
    return connections


def read_netlist(path):
    """Cells of the netlist's one module: name -> (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index("module"):]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire",
                                                      "assign", "endmodule", "reg"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"{path}: can't read the statement: {statement[:120]}")
        master, name, pins = match.groups()
        connections = connections_of(path, pins)
        cells[name.lstrip("\\")] = (master, connections)
    if not cells:
        raise SystemExit(f"{path}: no cells")
    return cells


def is_boundary(master):
    """Registers, latches and macros end a cone."""
    return bool(re.search(r"__(s?e?df|dl|sdl)", master)) or not master.startswith("sky130_fd_sc_hd__")


def drivers(cells):
    table = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                table[net] = name
    return table


def cone(cells, driver_of, register):
    """The cells of a register's cone, the register included, and the cone's ends."""
    seen = {register}
    ends = set()
    pending = [register]
    while pending:
        name = pending.pop()
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin.startswith("dout") or pin in CLOCK_PINS or not net:
                continue
            source = driver_of.get(net)
            if source is None:
                ends.add(("port or constant", net))
            elif is_boundary(cells[source][0]):
                ends.add(("register", source))
            elif source not in seen:
                seen.add(source)
                pending.append(source)
    return seen, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("patterns", nargs="+")
    arguments = parser.parse_args()

    reference = read_netlist(arguments.reference)
    candidate = read_netlist(arguments.candidate)
    reference_drivers = drivers(reference)
    candidate_drivers = drivers(candidate)

    failures = []
    registers = 0
    cells_compared = set()
    for pattern in arguments.patterns:
        matched = sorted(name for name, (master, _) in candidate.items()
                         if is_boundary(master) and fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")))
        if not matched:
            failures.append(f"no register of the candidate matches {pattern}")
            continue
        for register in matched:
            registers += 1
            if register not in reference:
                failures.append(f"{register}: not in the reference")
                continue
            candidate_cone, candidate_ends = cone(candidate, candidate_drivers, register)
            reference_cone, reference_ends = cone(reference, reference_drivers, register)
            for name in sorted(candidate_cone ^ reference_cone):
                side = "candidate" if name in candidate_cone else "reference"
                failures.append(f"{register}: {name} is in the {side}'s cone only")
            for name in sorted(candidate_cone & reference_cone):
                if candidate[name] != reference[name]:
                    failures.append(f"{register}: {name} differs: {reference[name][0]} {reference[name][1]}"
                                    f" against {candidate[name][0]} {candidate[name][1]}")
            if candidate_ends != reference_ends:
                failures.append(f"{register}: the cones end on different registers, macros or ports")
            cells_compared |= candidate_cone & reference_cone

    print(f"Registers: {registers}, cells in their cones: {len(cells_compared)}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if failures:
        print("Cone compare FAILED")
        return 1
    print("Cone compare PASSED: every cell of the cones is the same in both netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
