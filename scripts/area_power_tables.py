#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

UNITS = [
    ("lane0", "lane 0"),
    ("lane1", "lane 1"),
    ("ingress", "ingress"),
    ("sequencer", "sequencer"),
    ("extractor", "extractor"),
    ("classifier", "classifier"),
    ("configuration", "configuration (ring, registers)"),
    ("early_end", "early-end queue"),
    ("top", "reset and top level"),
]
UNIT_NAMES = dict(UNITS)
UNIT_ORDER = {key: index for index, (key, _) in enumerate(UNITS)}

# Hierarchy of a synthesized register, clock gate or macro
UNIT_PREFIXES = [
    ("g_lane[0].", "lane0"),
    ("g_lane[1].", "lane1"),
    ("u_ingress.", "ingress"),
    ("u_sequencer.", "sequencer"),
    ("u_extractor.", "extractor"),
    ("u_classifier.", "classifier"),
    ("u_ring.", "configuration"),
    ("u_registers.", "configuration"),
    ("u_early_end.", "early_end"),
    ("u_core_reset.", "top"),
    ("u_ring_reset.", "top"),
]

# Output ports by the unit that drives them
PORT_UNITS = [
    ("desc_ready", "sequencer"),
    ("result_", "classifier"),
    ("ring_out_", "configuration"),
    ("scan_out", "top"),
]

# ROWS
# Key, label, section and how the cells are found. A cell takes the first row that fits, in the
# order of Design.origin.
ROWS = [
    ("registers", "registers", "synthesized", "name in the synthesized netlist, master with a clock pin"),
    ("logic", "logic", "synthesized",
     "name in the synthesized netlist, master without a clock pin, unit by its fanout"),
    ("scan_swap", "scan swap (scan flop less synthesized flop)", "changed",
     "synthesized flop now on the master of its scan twin (``s`` prefix)"),
    ("resizing", "resizing of synthesized cells", "changed",
     "synthesized cell now of another size (``inv``, ``clkinv`` and ``bufinv`` are one family, as are ``buf`` and ``clkbuf``)"),
    ("clock_gates", "clock gates (synthesized)", "clock", "name in the synthesized netlist, master ``*dlclkp*``"),
    ("clock_hand", "clock tree: trunk, branches and taps", "clock",
     "``clkbuf_root``, ``clkbuf_ring_*``, ``clkbuf_gates*``, ``clkbuf_macro*``, ``clkbuf_tap_*``, "
     "``clkbuf_north|middle|south_*``, drives a USE CLOCK net"),
    ("clock_builder", "clock tree: tree builder buffers", "clock", "other ``clkbuf_*``, drives a USE CLOCK net"),
    ("clock_delay", "clock tree: delay cells", "clock", "``clkdly_*``, drives a USE CLOCK net"),
    ("clock_other", "clock nets: other drivers", "clock", "any other name, drives a USE CLOCK net"),
    ("hold", "hold repair", "repair", "``hold*``"),
    ("setup_buffers", "setup repair: buffers and inverters", "repair", "``rebuffer*``, ``split*``"),
    ("setup_clones", "setup repair: cloned gates", "repair", "``clone*``"),
    ("setup_logic", "setup repair: rebuilt logic", "repair", "``remap*``"),
    ("electrical", "electrical repair (slew, capacitance, fanout, length)", "repair",
     "``load_slew*``, ``max_cap*``, ``max_length*``, ``fanout*``, ``wire*``"),
    ("scan_links", "scan chain: link buffers", "scan", "``scan_link_buffer*``"),
    ("scan_enable", "scan chain: scan-enable tree", "scan", "``scan_en_buffer*``"),
    ("scan_ports", "scan chain: scan_in and scan_out buffers", "scan",
     "``scan_in_buffer*`` fed by a scan_in port, ``scan_out_buffer*`` driving a scan_out port"),
    ("sram_drivers", "SRAM pin drivers", "other", "``*_driver``, drives a macro pin"),
    ("ports", "port buffers", "other", "``input*`` fed by an input port, ``output*`` driving an output port"),
    ("ties", "tie cells", "other", "master ``conb_*``"),
    ("spares", "spare cells (with their ties)", "other", "``spare_*``"),
    ("diodes", "antenna diodes", "other", "LEF class CORE ANTENNACELL"),
    ("antenna_cells", "antenna repair: repeaters and loads", "other", "``antbuf*``, ``antload*``"),
    ("taps", "taps", "apart", "LEF class CORE WELLTAP"),
    ("fill", "fill", "apart", "LEF class CORE SPACER"),
    ("decap", "decap", "apart", "master ``*decap*``"),
    ("macros", "macros", "apart", "LEF class BLOCK"),
]
SECTIONS = {key: section for key, _, section, _ in ROWS}
SECTION_TITLES = {
    "synthesized": "Synthesized cells, at their synthesized size",
    "changed": "Changes to synthesized cells",
    "clock": "Clock network",
    "repair": "Timing and electrical repair",
    "scan": "Scan chains",
    "other": "Other cells added in layout",
    "apart": "Counted apart",
}
SYNTHESIZED_ROWS = ("registers", "logic", "clock_gates")
UNIT_ROWS = ("registers", "logic")
LATER = "later"

HAND_CLOCK = re.compile(r"clkbuf_(root|gates(_\d+)?|gates_(north|middle|south)_(east|west)_\d+|macros?_[\d_]+"
                        r"|tap_\d+|ring_(root|tap)"
                        r"|(north|middle|south)_(east|west))")
NAME_ROWS = [
    (re.compile(r"hold\d+"), "hold"),
    (re.compile(r"(rebuffer|split)\d+"), "setup_buffers"),
    (re.compile(r"clone\d+"), "setup_clones"),
    (re.compile(r"remap\d+"), "setup_logic"),
    (re.compile(r"(load_slew|max_cap|max_length|fanout|wire)\d+"), "electrical"),
    (re.compile(r"scan_link_buffer\d+"), "scan_links"),
    (re.compile(r"scan_en_buffer\d+"), "scan_enable"),
    (re.compile(r"(antbuf|antload)\d+"), "antenna_cells"),
]

# POWER GROUPS
POWER_COLUMNS = ("instance", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_GROUPS = [
    ("macros", "macros", ("macros",)),
    ("clock_tree", "clock tree (trunk, branches, taps, builder buffers, delay cells)",
     ("clock_hand", "clock_builder", "clock_delay", "clock_other")),
    ("clock_gates", "clock gates", ("clock_gates",)),
    ("registers", "registers", ("registers",)),
    ("logic", "combinational logic", ("logic",)),
    ("setup_buffers", "setup repair: buffers and inverters", ("setup_buffers", "setup_clones")),
    ("setup_logic", "setup repair: rebuilt logic", ("setup_logic",)),
    ("hold", "hold repair", ("hold",)),
    ("electrical", "electrical repair", ("electrical",)),
    ("scan", "scan chain buffers (links, scan-enable tree, scan ports)", ("scan_links", "scan_enable", "scan_ports")),
    ("sram_drivers", "SRAM pin drivers", ("sram_drivers",)),
    ("ports", "port buffers", ("ports",)),
    ("rest", "tie cells, spares, antenna cells", ("ties", "spares", "diodes", "antenna_cells")),
    ("physical", "taps, fill and decap", ("taps", "fill", "decap")),
]
POWER_SECTIONS = {"macros": "Macros", "clock_tree": "Clock network", "registers": "Synthesized cells",
                  "setup_buffers": "Cells added in layout"}
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


class Unparsed(Exception):
    pass


class Unattributed(Exception):
    pass


def some(names, count=8):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = None
        self.directions = {}
        self.clocked = False


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line_number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and words[1:2] == [master.name]:
                    if master.area is None:
                        raise Unparsed(f"{path}:{line_number}: {master.name} has no SIZE")
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master.area = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.directions[pin] = None
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master.directions[pin] = words[1]
                elif words[:2] == ["USE", "CLOCK"] and pin is not None:
                    master.clocked = True
    return masters


# DEF
class Layout:
    def __init__(self):
        self.design = None
        self.components = {}  # instance -> master
        self.ports = {}  # port -> [net, direction]
        self.nets = {}  # net -> [use, [(instance, pin)], [port]]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, connectivity=True):
    layout = Layout()
    section = net = None
    header = True
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    if section == "NETS" and not connectivity:
                        break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            if section == "COMPONENTS":
                if words[0] == "-":
                    layout.components[unescape(words[1])] = words[2]

            elif section == "PINS":
                if words[0] == "-":
                    port = layout.ports[unescape(words[1])] = [None, None]
                if "NET" in words:
                    port[0] = unescape(words[words.index("NET") + 1])
                if "DIRECTION" in words:
                    port[1] = words[words.index("DIRECTION") + 1]

            elif section == "NETS":
                # Only ';' and USE matter once the routing has begun.
                if words[0] == "-":
                    net = layout.nets[unescape(words[1])] = [None, [], []]
                    header = True
                    words = words[2:]
                if net is None:
                    raise Unparsed(f"{path}:{line_number}: net data before a net name")
                if header:
                    position = 0
                    while position < len(words):
                        if words[position] == "(":
                            if words[position + 3:position + 4] != [")"]:
                                raise Unparsed(f"{path}:{line_number}: connection not understood")
                            if words[position + 1] == "PIN":
                                net[2].append(unescape(words[position + 2]))
                            else:
                                net[1].append((unescape(words[position + 1]), words[position + 2]))
                            position += 4
                        elif words[position:position + 2] == ["+", "USE"]:
                            net[0] = words[position + 2]
                            position += 3
                        elif words[position] == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER"):
                            header = False
                            break
                        else:
                            position += 1
                elif "USE" in words:
                    net[0] = words[words.index("USE") + 1]
                if words and words[-1] == ";":
                    net = None
    if layout.design is None or not layout.components:
        raise Unparsed(f"{path}: no design or no components")
    for name, (port_net, direction) in layout.ports.items():
        if port_net is None or direction is None:
            raise Unparsed(f"{path}: port {name} has no net or no direction")
    return layout


# NETLIST
def read_netlist(path, masters):
    cells = {}
    pattern = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise Unparsed(f"{path}: no instance of a LEF master")
    return cells


def family(master):
    base = re.sub(r"_\d+$", "", master.split("__")[-1])
    return {"clkinv": "inv", "bufinv": "inv", "clkbuf": "buf"}.get(base, base)


def scan_twin(master):
    library, _, cell = master.rpartition("__")
    return f"{library}__s{cell}"


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    raise Unparsed(f"output port {port} has no unit")


# CONNECTIVITY
class Design:
    def __init__(self, masters, layout, synthesized):
        self.masters = masters
        self.layout = layout
        self.synthesized = synthesized
        self.outputs = collections.defaultdict(list)  # instance -> nets it drives
        self.inputs = collections.defaultdict(list)  # instance -> nets it reads
        self.drivers = collections.defaultdict(list)  # net -> instances
        self.loads = collections.defaultdict(list)  # net -> (instance, pin)
        self.port_loads = collections.defaultdict(list)  # net -> output ports
        self.port_drivers = collections.defaultdict(list)  # net -> input ports
        components = layout.components
        missing = {master for master in components.values() if master not in masters}
        if missing:
            raise Unparsed(f"masters missing from the LEF: {some(missing)}")
        for net, (_, pins, ports) in layout.nets.items():
            for instance, pin in pins:
                if instance not in components:
                    raise Unparsed(f"net {net} connects {instance}, which is not a component")
                directions = masters[components[instance]].directions
                if pin not in directions:
                    raise Unparsed(f"net {net} connects {instance} {pin}, which {components[instance]} lacks")
                if directions[pin] == "OUTPUT":
                    self.outputs[instance].append(net)
                    self.drivers[net].append(instance)
                else:
                    self.inputs[instance].append(net)
                    self.loads[net].append((instance, pin))
            for port in ports:
                if layout.ports[port][1] == "OUTPUT":
                    self.port_loads[net].append(port)
                else:
                    self.port_drivers[net].append(port)

    def master(self, instance):
        return self.masters[self.layout.components[instance]]

    def drives_clock(self, instance):
        return any(self.layout.nets[net][0] == "CLOCK" for net in self.outputs[instance])

    def drives_macro(self, instance):
        return any(self.master(load).kind == "BLOCK" for net in self.outputs[instance] for load, _ in self.loads[net])

    def is_repeater(self, instance):
        return family(self.layout.components[instance]) in ("buf", "bufbuf", "inv") \
            or re.match(r"(dlygate|clkdlybuf)", family(self.layout.components[instance]))

    # The search goes through buffers, inverters and delay cells, because setup and hold repair may
    # put some between a port buffer and its port.
    def fed_by_port(self, instance, prefix):
        nets = self.inputs[instance]
        for _ in range(8):
            if any(port.startswith(prefix) for net in nets for port in self.port_drivers[net]):
                return True
            nets = [net for net in nets for driver in self.drivers[net] if self.is_repeater(driver)
                    for net in self.inputs[driver]]
        return False

    def drives_port(self, instance, prefix):
        nets = self.outputs[instance]
        for _ in range(8):
            if any(port.startswith(prefix) for net in nets for port in self.port_loads[net]):
                return True
            nets = [net for net in nets for load, _ in self.loads[net] if self.is_repeater(load)
                    for net in self.outputs[load]]
        return False

    def origin(self, instance):
        master = self.master(instance)
        cell = master.name
        if master.kind == "BLOCK":
            return "macros"
        if master.kind == "CORE WELLTAP":
            return "taps"
        if master.kind == "CORE SPACER":
            return "fill"
        if "decap" in cell:
            return "decap"
        if master.kind == "CORE ANTENNACELL":
            return "diodes"
        if instance in self.synthesized:
            if "dlclkp" in cell:
                return "clock_gates"
            return "registers" if master.clocked else "logic"
        if instance.startswith("spare_"):
            return "spares"
        if re.search(r"__conb_\d+$", cell):
            return "ties"
        if self.drives_clock(instance):
            if HAND_CLOCK.fullmatch(instance):
                return "clock_hand"
            if instance.startswith("clkdly_"):
                return "clock_delay"
            if instance.startswith("clkbuf_"):
                return "clock_builder"
            return "clock_other"
        for pattern, row in NAME_ROWS:
            if pattern.fullmatch(instance):
                return row
        if instance.endswith("_driver") and self.drives_macro(instance):
            return "sram_drivers"
        if re.fullmatch(r"scan_in_buffer\d+", instance) and self.fed_by_port(instance, "scan_in["):
            return "scan_ports"
        if re.fullmatch(r"scan_out_buffer\d+", instance) and self.drives_port(instance, "scan_out["):
            return "scan_ports"
        if re.fullmatch(r"input\d+", instance) and self.fed_by_port(instance, ""):
            return "ports"
        if re.fullmatch(r"output\d+", instance) and self.drives_port(instance, ""):
            return "ports"
        return None

    def register_unit(self, instance):
        for prefix, unit in UNIT_PREFIXES:
            if instance.startswith(prefix):
                return unit
        if "." not in instance:
            return "top"
        raise Unattributed(f"{instance} lies in a hierarchy that has no unit")

    def logic_unit(self, instance):
        reached = collections.Counter()
        seen = {instance}
        pending = [instance]
        while pending:
            for net in self.outputs[pending.pop()]:
                for port in self.port_loads[net]:
                    reached[port_unit(port)] += 1
                for load, _ in self.loads[net]:
                    master = self.master(load)
                    if master.clocked or master.kind == "BLOCK":
                        if load in self.synthesized:
                            reached[self.register_unit(load)] += 1
                    elif load not in seen:
                        seen.add(load)
                        pending.append(load)
        if not reached:
            return None
        return min(reached, key=lambda unit: (-reached[unit], UNIT_ORDER[unit]))


# CLASSIFY
def classify(design):
    origins = {}
    unknown = []
    for instance in design.layout.components:
        row = design.origin(instance)
        if row is None:
            unknown.append(instance)
        origins[instance] = row
    if unknown:
        raise Unattributed(f"{len(unknown)} placed cells fit no row: {some(unknown, 20)}")

    units = {}
    unreached = []
    for instance, row in origins.items():
        if row == "registers":
            units[instance] = design.register_unit(instance)
        elif row == "logic":
            units[instance] = design.logic_unit(instance)
            if units[instance] is None:
                unreached.append(instance)
    if unreached:
        raise Unattributed(f"{len(unreached)} synthesized gates reach no register, macro or port: "
                           f"{some(unreached, 20)}")
    return origins, units


# Synthesized master, the scan twin where the flop was swapped, and the master now
def changes_of(design, origins):
    changes = {}
    other_function = []
    for instance, row in origins.items():
        if row not in SYNTHESIZED_ROWS:
            continue
        before = design.synthesized[instance]
        now = design.layout.components[instance]
        reference = before
        if family(now) != family(before):
            reference = scan_twin(before)
            if reference not in design.masters or family(now) != family(reference):
                other_function.append(f"{instance} ({before} to {now})")
        changes[instance] = (before, reference, now)
    if other_function:
        raise Unattributed(f"{len(other_function)} synthesized cells changed function: {some(other_function, 20)}")
    return changes


# AREA
def area_sums(design, origins, units, changes):
    masters = design.masters
    cells = collections.Counter()
    area = collections.Counter()
    for instance, row in origins.items():
        key = (row, units[instance] if row in UNIT_ROWS else None)
        cells[key] += 1
        if instance not in changes:
            area[key] += design.master(instance).area
            continue
        before, reference, now = changes[instance]
        area[key] += masters[before].area
        if reference != before:
            cells[("scan_swap", None)] += 1
            area[("scan_swap", None)] += masters[reference].area - masters[before].area
        if now != reference:
            cells[("resizing", None)] += 1
            area[("resizing", None)] += masters[now].area - masters[reference].area
    return cells, area


# TABLES
def number(value, digits=0, sign=False):
    return f"{value:{'+' if sign else ''},.{digits}f}"


def table(headers, rows, align):
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if side == "l" else text.rjust(width)
                         for text, width, side in zip(row, widths, align)).rstrip()

    return "\n".join([border, line(headers), border] + [line(row) for row in rows] + [border])


def area_table(cells, area):
    standard = [key for key in cells if SECTIONS[key[0]] != "apart"]
    total_area = sum(area[key] for key in standard)
    total_cells = sum(cells[key] for key in standard if SECTIONS[key[0]] != "changed")
    rows = []
    section = None
    for row, label, row_section, _ in ROWS:
        if row_section == "apart":
            continue
        for key in [(row, unit) for unit, _ in UNITS] if row in UNIT_ROWS else [(row, None)]:
            if not cells[key]:
                continue
            if row_section != section:
                rows.append([SECTION_TITLES[row_section], "", "", ""])
                section = row_section
            text = f"{UNIT_NAMES[key[1]]}: {label}" if key[1] else label
            if row_section == "changed":
                rows.append([f"{text}, {number(cells[key])} cells", "", number(area[key], 1, sign=True),
                             number(100 * area[key] / total_area, 1, sign=True)])
            else:
                rows.append([text, number(cells[key]), number(area[key], 1), number(100 * area[key] / total_area, 1)])
    rows.append(["Total placed standard cells", number(total_cells), number(total_area, 1), "100.0"])

    rows.append([SECTION_TITLES["apart"], "", "", ""])
    all_cells, all_area = total_cells, total_area
    for row, label, row_section, _ in ROWS:
        if row_section == "apart":
            rows.append([label, number(cells[(row, None)]), number(area[(row, None)], 1), ""])
            all_cells += cells[(row, None)]
            all_area += area[(row, None)]
    rows.append(["All components", number(all_cells), number(all_area, 1), ""])
    return table(["Origin", "Cells", "Area (um2)", "Share (%)"], rows, "lrrr"), total_area


def found_by_table(cells):
    rows = []
    for row, label, _, found in ROWS:
        count = sum(value for key, value in cells.items() if key[0] == row)
        rows.append([f"synthesized {label}" if row in UNIT_ROWS else label, number(count), found])
    return table(["Row", "Cells", "Found by"], rows, "lrl")


# Each cell added in layout counts under the first stage DEF that has its name.
def stage_table(design, origins, changes, stages):
    names = [name for name, _ in stages] + [LATER]
    cells = collections.Counter()
    area = collections.Counter()
    for instance, row in origins.items():
        if row in SYNTHESIZED_ROWS or SECTIONS[row] == "apart":
            continue
        first = next((name for name, layout in stages if instance in layout.components), LATER)
        cells[(row, first)] += 1
        area[(row, first)] += design.master(instance).area

    # Resizing counts under each stage that changed the master.
    for instance, (_, reference, _) in changes.items():
        previous = reference
        for name, layout in stages + [(LATER, design.layout)]:
            master = layout.components.get(instance, previous)
            if master != previous:
                cells[("resizing", name)] += 1
                area[("resizing", name)] += design.masters[master].area - design.masters[previous].area
                previous = master

    rows = []
    for row, label, _, _ in ROWS:
        if row == "resizing":
            rows.append([f"{label} (cells resized, area change)"] + [text for name in names for text in
                         (number(cells[(row, name)]), number(area[(row, name)], 1, sign=True))])
        elif any(cells[(row, name)] for name in names):
            rows.append([label] + [text for name in names for text in
                                   (number(cells[(row, name)]), number(area[(row, name)], 1))])
    headers = ["Origin"] + [text for name in names for text in (f"{name} cells", f"{name} um2")]
    return table(headers, rows, "l" + "r" * 2 * len(names))


# POWER
def read_power(path):
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise Unparsed(f"{path}: the header lacks {', '.join(missing)}")
        places = [header.index(column) for column in POWER_COLUMNS]
        power = {}
        for line_number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unparsed(f"{path}:{line_number}: {len(fields)} fields where the header has {len(header)}")
            name = fields[places[0]]
            try:
                values = [float(fields[place]) for place in places[1:]]
            except ValueError:
                raise Unparsed(f"{path}:{line_number}: a power is not a number")
            if name in power:
                raise Unparsed(f"{path}:{line_number}: {name} is listed twice")
            # Parts must add up to the total within 1 nW or one part in a million.
            if abs(sum(values[:3]) - values[3]) > max(1e-9, 1e-6 * abs(values[3])):
                raise Unparsed(f"{path}:{line_number}: the parts of {name} do not add up to its total")
            power[name] = values
    return power


# Leakage is given in microwatts, since a cell leaks only picowatts.
def power_columns(values):
    internal, switching, leakage, total = values
    return [number(1e3 * internal, 3), number(1e3 * switching, 3), number(1e6 * leakage, 3), number(1e3 * total, 3)]


def power_table(origins, units, power, report):
    only_file = power.keys() - origins.keys()
    only_layout = origins.keys() - power.keys()
    if only_file or only_layout:
        raise Unattributed(f"the power file and the DEF disagree: {len(only_file)} instances only in the file "
                           f"({some(only_file)}), {len(only_layout)} only in the DEF ({some(only_layout)})")

    group_of = {row: group for group, _, rows in POWER_GROUPS for row in rows}
    sums = collections.defaultdict(lambda: [0.0] * 4)
    for instance, values in power.items():
        row = origins[instance]
        key = (group_of[row], units[instance] if row == "logic" else None)
        sums[key] = [sum(pair) for pair in zip(sums[key], values)]
    total = [sum(values[column] for values in power.values()) for column in range(4)]

    # Sign-off adds a fixed power to each macro (power.macro_mw), which the file does not hold. The
    # addition is taken as the report's power_mw less the file's total and must match the macros' figure.
    added = 0.0
    figures = None
    if report is not None:
        figures = report.get("figures", {})
        missing = [name for name in REPORT_FIGURES if name not in figures]
        if missing:
            raise Unparsed(f"the report lacks {', '.join(missing)}")
        for column, name in enumerate(REPORT_FIGURES[1:4]):
            if abs(figures[name] - 1e3 * total[column]) > 0.01:
                raise Unattributed(f"the power file gives {1e3 * total[column]:.3f} mW of {name[:-3]} "
                                   f"and the report {figures[name]:.3f} mW")
        added = figures["power_mw"] / 1e3 - total[3]
        if abs(figures["macro_power_mw"] / 1e3 - sums[("macros", None)][3] - added) > 1e-5:
            raise Unattributed(f"the report's power_mw exceeds the file's total by {1e3 * added:.3f} mW, "
                               f"which is not the difference in the macros' power")
    grand_total = total[3] + added

    rows = []
    for group, label, _ in POWER_GROUPS:
        if group in POWER_SECTIONS:
            rows.append([POWER_SECTIONS[group], "", "", "", "", ""])
        keys = [(group, unit) for unit, _ in UNITS if (group, unit) in sums] if group == "logic" else [(group, None)]
        for key in keys:
            text = f"{label}: {UNIT_NAMES[key[1]]}" if key[1] else label
            rows.append([text] + power_columns(sums[key]) + [number(100 * sums[key][3] / grand_total, 1)])
        if group == "macros" and figures is not None:
            rows.append(["macros: power added by sign-off (power.macro_mw)", "", "", "", number(1e3 * added, 3),
                         number(100 * added / grand_total, 1)])
    rows.append(["Total of the power file"] + power_columns(total) + [number(100 * total[3] / grand_total, 1)])
    if figures is not None:
        rows.append(["Total with the macro addition", "", "", "", number(1e3 * grand_total, 3), "100.0"])
    text = table(["Group", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Share (%)"],
                 rows, "lrrrrr")
    if figures is None:
        return text, None

    # Sign-off's groups beside the same sums from this table
    clock = sums[("clock_tree", None)][3] + sums[("clock_gates", None)][3]
    sequential = sums[("registers", None)][3]
    macro = sums[("macros", None)][3] + added
    here = [grand_total, total[0], total[1], total[2], clock, sequential,
            grand_total - clock - sequential - macro, macro]
    rows = [[name, number(figures[name], 3), number(1e3 * value, 3)] for name, value in zip(REPORT_FIGURES, here)]
    return text, table(["Figure", "Sign-off (mW)", "This table (mW)"], rows, "lrr")


# MAIN
HELP = """\
Every placed cell takes one row of the area table, or the script stops with
status 1 and names the cells that fit none. A cell is synthesized if its name
is in the synthesized netlist. Synthesized cells are counted at their
synthesized size. The scan swap (the area of each flop's scan twin less that
of its synthesized master) and the resizing in layout (the rest of the change)
have rows of their own.

Units. A synthesized register, clock gate or macro takes the unit of its
hierarchy: g_lane[0]. lane 0, g_lane[1]. lane 1 (each with its state and record
banks), u_ingress., u_sequencer., u_extractor., u_classifier., u_ring. and
u_registers. configuration, u_early_end. early-end queue, and u_core_reset.,
u_ring_reset. and top-level names reset and top level. A synthesized gate takes
the unit that owns most of the register, clock gate and macro pins and output
ports in its fanout, which is walked forward through every other cell. Where
two units own as many, the one listed first takes it. Output ports count for
the unit that drives them: desc_ready sequencer, result_* classifier,
ring_out_* configuration and scan_out reset and top level.

Stages. With --stage, each cell added in layout counts under the first stage
DEF that has its name, or under "later". A name is not used again for another
cell, because the layout tool numbers new cells from one counter.

Power. The power file's instances must be exactly the DEF's components. With
--report, the file's internal, switching and leakage sums must match the
report's within 0.01 mW, and the report's power_mw may exceed the file's total
only by the power that sign-off adds to the macros.
"""


def main():
    parser = argparse.ArgumentParser(
        description="Print a routed layout's cells and cell area by origin and, with --power, its power by group, "
                    "as reStructuredText tables.",
        epilog=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True, metavar="DEF", help="routed DEF (6_final.def)")
    parser.add_argument("--netlist", required=True, help="synthesized Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of an earlier stage, repeatable, in flow order (place=3_place.def)")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    parser.add_argument("--report", help="sign-off's report.json, for its figures")
    arguments = parser.parse_args()
    for stage in arguments.stage:
        if not re.fullmatch(r"[^=]+=.+", stage):
            parser.error(f"--stage {stage}: give NAME=DEF")

    try:
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
        synthesized = read_netlist(arguments.netlist, masters)
        stages = [(name, read_def(path, connectivity=False))
                  for name, path in (stage.split("=", 1) for stage in arguments.stage)]
        report = None
        if arguments.report:
            with open(arguments.report) as file:
                report = json.load(file)

        design = Design(masters, layout, synthesized)
        origins, units = classify(design)
        changes = changes_of(design, origins)
        cells, area = area_sums(design, origins, units, changes)
        area_text, total_area = area_table(cells, area)
        placed_area = sum(design.master(instance).area for instance, row in origins.items()
                          if SECTIONS[row] != "apart")
        if abs(placed_area - total_area) > 0.01:
            raise Unattributed(f"the rows add up to {total_area:.2f} um2 and the placed cells to {placed_area:.2f} um2")

        lines = [f"Placed cells and cell area by origin ({layout.design}, {arguments.layout})", "", area_text]
        figures = (report or {}).get("figures", {})
        if "cell_area_um2" in figures:
            lines += ["", f"Sign-off gives cell_area_um2 {number(float(figures['cell_area_um2']), 1)}."]
        lines += ["", "How each row is found", "", found_by_table(cells)]
        if stages:
            lines += ["", "Cells added in layout by the first stage that has them", "",
                      stage_table(design, origins, changes, stages)]
        if arguments.power:
            power_text, report_text = power_table(origins, units, read_power(arguments.power), report)
            lines += ["", f"Power on the workload by group ({arguments.power})", "", power_text]
            if report_text:
                lines += ["", f"Sign-off figures ({arguments.report})", "", report_text]
    except (Unattributed, Unparsed, OSError, json.JSONDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
