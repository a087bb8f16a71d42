#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry given functions of the register decode."""

import argparse
import itertools
import random
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}
VECTORS = 8192
MASK = (1 << VECTORS) - 1


def plain(name):
    return name.replace("\\", "").strip()


def read_functions(liberty):
    """Output function of every combinational cell, as a Python expression on its pin names."""
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = text.find("\n    cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{8}\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function and re.search(r'direction\s*:\s*"?output', pin.group(2)):
                # Registers and latches give their outputs as internal state (IQ), and count as leaves.
                if re.search(r"\bI?Q", function.group(1)) or "ff (" in body or "latch (" in body:
                    break
                expression = function.group(1).replace("!", " ~").replace("&", " & ").replace("|", " | ")
                expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'p["\1"]', expression)
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, cell.group(1), "eval")
    return functions


def read_netlist(path):
    """Instances as (master, {pin: net}), and the driver of every net."""
    text = open(path).read()
    instances = {}
    drivers = {}
    for match in re.finditer(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        name = plain(match.group(2))
        instances[name] = (match.group(1), pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("dout"):
                drivers[net] = (name, pin)
    return instances, drivers


class Simulator:
    """Random words on every register output and port, and each net's word computed from them."""

    def __init__(self, instances, drivers, functions, fixed):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.values = dict(fixed)
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK

    def net(self, name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            master = self.instances[driver[0]][0] if driver else None
            if driver is None or master not in self.functions:
                self.values[current] = random.getrandbits(VECTORS)
                stack.pop()
                continue
            inputs = {pin: net for pin, net in self.instances[driver[0]][1].items()
                      if pin not in OUTPUTS and pin not in SUPPLIES}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            words = {pin: self.values[net] for pin, net in inputs.items()}
            try:
                self.values[current] = eval(self.functions[master][driver[1]], {}, {"p": words}) & MASK
            except KeyError:
                # A clock gate's output is given through its internal state.
                self.values[current] = random.getrandbits(VECTORS)
            stack.pop()
        return self.values[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True, help="Tcl file that sets eco_net(NAME) for each function")
    arguments = parser.parse_args()

    random.seed(1)
    functions = read_functions(arguments.liberty)
    instances, drivers = read_netlist(arguments.netlist)

    # STIMULUS
    # Half the words hold small data, where the command codes lie, and the address is the
    # command or the identity register in a quarter of them each.
    def word():
        return random.getrandbits(VECTORS)

    small = word()
    chosen = word()
    command = word()
    address = [f"u_ring.buffer_address[{bit}]" for bit in range(6)]
    data = [f"u_ring.buffer_data[{bit}]" for bit in range(32)]
    fixed = {"scan_mode": 0, "scan_en": 0}
    for bit, name in enumerate(address):
        value = 0x0B >> bit & 1
        fixed[name] = word() & ~chosen & MASK | (chosen & command if value else 0)
    for bit, name in enumerate(data):
        fixed[name] = word() & (MASK if bit < 3 else ~small & MASK)
    simulator = Simulator(instances, drivers, functions, fixed)

    # REFERENCE FUNCTIONS
    # Mission mode, in terms of the registers that revision A's RTL names.
    def register(name):
        return simulator.net(name)

    def equal(bits, value):
        result = MASK
        for bit, net in enumerate(bits):
            result &= register(net) if value >> bit & 1 else ~register(net)
        return result & MASK

    core_reset = register("u_core_reset.g_sync_assert.u_sync.stage2")
    access = (register("u_ring.u_request_sync.stage2") & ~register("u_ring.acknowledge")
              & ~core_reset & ~register("u_ring.reset_recent")) & MASK
    write = access & register("u_ring.buffer_write")
    command_address = equal(address, 0x0B)
    identity_address = equal(address, 0x00)
    busy = register("u_registers.snapshot_due") | register("u_classifier.command_busy")
    upper = 0
    for net in data[3:]:
        upper |= register(net)
    low = [register(net) for net in data[:3]]
    record_code = ~upper & ~low[2] & (low[0] | low[1]) & MASK
    snapshot_code = ~upper & low[2] & ~low[1] & ~low[0] & MASK
    code = record_code | snapshot_code
    wanted = {
        "write": write,
        "command_address": command_address,
        "identity_address": identity_address,
        "busy": busy,
        "core_reset": core_reset,
        "start_record": write & command_address & ~busy & record_code & MASK,
        "start_snapshot": write & command_address & ~busy & snapshot_code & MASK,
    }
    # A net with one of these would let the flag tell a code 1 to 4 from another code while busy.
    code_decodes = {
        "code": code,
        "command_code": command_address & code,
        "write_code": write & code,
        "command_write_code": write & command_address & code,
        "command_write_code_busy": write & command_address & code & busy,
        "command_write": write & command_address,
        "command_write_busy": write & command_address & busy,
    }

    # SEARCH
    for name in drivers:
        simulator.net(name)
    found = {key: [] for key in list(wanted) + list(code_decodes)}
    targets = list(wanted.items()) + list(code_decodes.items())
    for net, value in simulator.values.items():
        if net not in drivers:
            continue
        for key, target in targets:
            if value == target:
                found[key].append((net, 0))
            elif value == ~target & MASK:
                found[key].append((net, 1))

    with open(arguments.output, "w") as output:
        output.write(f"# Generated by eco/reva1_nets.py from {arguments.netlist}; do not edit.\n")
        for key in wanted:
            print(f"{key}: {' '.join(('~' if inverted else '') + net for net, inverted in found[key]) or 'no net'}")
            entries = " ".join(f"{{{net}}} {inverted}" for net, inverted in found[key])
            output.write(f"set eco_net({key}) [list {entries}]\n")
        for key in code_decodes:
            nets = " ".join(net for net, _ in found[key])
            print(f"{key}: {nets or 'no net'}")
            output.write(f"set eco_decode({key}) {len(found[key])}\n")

        # PARTS
        # Where no net carries the whole command decode, two nets of address decodes whose AND it
        # is serve, for a spare nand2 to join.
        parts = []
        if not found["command_address"]:
            bits = [fixed[name] for name in address]
            cubes = set()
            for literals in itertools.product((0, 1, 2), repeat=len(bits)):
                cube = MASK
                for value, literal in zip(bits, literals):
                    if literal < 2:
                        cube &= value if literal else ~value & MASK
                cubes.add(cube)
            covers = sorted(net for net, value in simulator.values.items()
                            if net in drivers and value in cubes and value & command_address == command_address
                            and value != MASK)
            parts = next(([first, second] for first, second in itertools.combinations(covers, 2)
                          if simulator.values[first] & simulator.values[second] == command_address), [])
            print(f"command_address parts: {' '.join(parts) or 'no pair'}")
        output.write(f"set eco_parts(command_address) [list {' '.join('{' + net + '}' for net in parts)}]\n")

    missing = [key for key in wanted if not found[key] and not (key == "command_address" and parts)]
    if missing:
        sys.exit(f"reva1_nets: no net for {', '.join(missing)}")


if __name__ == "__main__":
    main()
