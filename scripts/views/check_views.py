#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# An arc may differ from flat timing by 10 ps or 2% of its value, whichever is larger.
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
KNOWN_TIMING_TYPES = {"setup_rising", "hold_rising", "rising_edge",
                      "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Unparsed(Exception):
    pass


failures = 0


def verdict(ok, group, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {group} {detail}")
    failures += not ok


def some(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# DEF
def read_def(path):
    design = units = die = None
    pins, wiring = {}, {}
    section = None
    statement = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unparsed(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = tuple(numbers)
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if section == "PINS":
                statement.extend(words)
                if words[-1] == ";":
                    name, pin = read_def_pin(statement, path, number)
                    pins[name] = pin
                    statement = []
            else:
                read_wiring(line, wiring)
    if None in (design, units, die):
        raise Unparsed(f"{path}: no DESIGN, UNITS or DIEAREA")
    return design, units, die, pins, wiring


def read_def_pin(words, path, number):
    if words[0] != "-":
        raise Unparsed(f"{path}:{number}: pin statement starts with {words[0]}")
    name, direction, use = words[1], None, "SIGNAL"
    ports, shapes, place = [], [], None
    index = 2

    def point(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise Unparsed(f"{path}:{number}: bad point in pin {name}")
        return int(words[at + 1]), int(words[at + 2])

    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise Unparsed(f"{path}:{number}: unexpected '{words[index]}' in pin {name}")
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            value = words[index + 2]
            direction = value if keyword == "DIRECTION" else direction
            use = value if keyword == "USE" else use
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            if shapes or place:
                ports.append((shapes, place))
            shapes, place = [], None
            index += 2
        elif keyword == "LAYER":
            layer = words[index + 2]
            index += 3
            if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            shapes.append((layer, point(index), point(index + 4)))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            place = (point(index + 2), words[index + 6])
            index += 7
        else:
            raise Unparsed(f"{path}:{number}: pin {name} has '+ {keyword}', which the check does not read")
    ports.append((shapes, place))

    placed = set()
    for shapes, place in ports:
        if place is None or place[1] not in ORIENTATIONS:
            raise Unparsed(f"{path}:{number}: pin {name} has a port without placement")
        (x, y), orientation = place
        turn = ORIENTATIONS[orientation]
        for layer, first, second in shapes:
            corners = [turn(*first), turn(*second)]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            placed.add((layer, xs[0], ys[0], xs[1], ys[1]))
    return name, {"direction": direction, "use": use, "shapes": placed}


LAYER_START = re.compile(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW|RECT|POLYGON)\s+(?:\S+\s+)?(li1|met\d)\b")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# Each layer's wiring is kept as its bounding box.
def read_wiring(line, wiring):
    found = LAYER_START.search(line)
    if not found:
        return
    layer = found.group(1)
    x = y = None
    for match in POINT.finditer(line, found.end()):
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        if x is None or y is None:
            continue
        box = wiring.get(layer)
        wiring[layer] = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))


# LEF
def read_lef(path, units):
    macros = {}
    macro = pin = None
    obstruction = False
    layer = None

    def dbu(text):
        return round(float(text) * units)

    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = {"name": words[1], "pins": {}, "obstructions": {}, "size": None, "origin": (0, 0)}
                    macros[words[1]] = macro
                elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    raise Unparsed(f"{path}:{number}: {keyword} outside a macro")
                continue
            if pin is not None:
                if keyword == "END" and words[1:] == [pin["name"]]:
                    pin = None
                elif keyword in ("DIRECTION", "USE"):
                    pin[keyword.lower()] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    x1, y1, x2, y2 = (dbu(word) for word in words[-4:])
                    pin["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif not (keyword.startswith("ANTENNA") or keyword in ("PORT", "END", "SHAPE")):
                    raise Unparsed(f"{path}:{number}: pin {pin['name']} has {keyword}, which the check does not read")
                continue
            if obstruction:
                if keyword == "END":
                    obstruction = False
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    x1, y1, x2, y2 = (dbu(word) for word in words[-4:])
                    macro["obstructions"].setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    raise Unparsed(f"{path}:{number}: obstruction has {keyword}, which the check does not read")
                continue
            if keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                obstruction = True
            elif keyword == "SIZE":
                macro["size"] = (dbu(words[1]), dbu(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (dbu(words[1]), dbu(words[2]))
            elif keyword == "END" and words[1:] == [macro["name"]]:
                macro = None
            elif keyword not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                raise Unparsed(f"{path}:{number}: macro has {keyword}, which the check does not read")
    if len(macros) != 1:
        raise Unparsed(f"{path}: {len(macros)} macros, not one")
    return next(iter(macros.values()))


def check_lef(lef_path, design, units, die, def_pins, wiring):
    macro = read_lef(lef_path, units)
    verdict(macro["name"] == design, "lef name", f"macro {macro['name']}, layout {design}")

    width, height = die[2] - die[0], die[3] - die[1]
    size_ok = macro["size"] == (width, height) and macro["origin"] == (0, 0) and die[:2] == (0, 0)
    verdict(size_ok, "lef size", f"{macro['size'][0] / units:.3f} x {macro['size'][1] / units:.3f} um, "
            f"die {width / units:.3f} x {height / units:.3f} um")

    missing = set(def_pins) - set(macro["pins"])
    extra = set(macro["pins"]) - set(def_pins)
    wrong = {name for name in set(def_pins) & set(macro["pins"])
             if def_pins[name]["shapes"] != macro["pins"][name]["shapes"]
             or def_pins[name]["direction"] != macro["pins"][name]["direction"]
             or def_pins[name]["use"] != macro["pins"][name]["use"]}
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    detail = f"{len(def_pins) - len(missing) - len(wrong)} of {len(def_pins)} pins ({shapes} shapes) alike in layer, rectangle, direction and use"
    for label, names in (("missing", missing), ("extra", extra), ("differing", wrong)):
        if names:
            detail += f"; {label}: {some(names)}"
    verdict(not (missing or extra or wrong), "lef pins", detail)

    inside = all(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
                 for boxes in macro["obstructions"].values() for box in boxes)
    uncovered = []
    for layer, box in sorted(wiring.items()):
        boxes = macro["obstructions"].get(layer, [])
        if not boxes or not (min(b[0] for b in boxes) <= box[0] and min(b[1] for b in boxes) <= box[1]
                             and max(b[2] for b in boxes) >= box[2] and max(b[3] for b in boxes) >= box[3]):
            uncovered.append(layer)
    verdict(inside and not uncovered and wiring, "lef obstructions",
            f"layers with wiring {' '.join(sorted(wiring)) or 'none'}; obstructed {' '.join(sorted(macro['obstructions']))}"
            + ("" if inside else "; an obstruction leaves the die")
            + (f"; wiring outside the obstructions on {' '.join(uncovered)}" if uncovered else ""))


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    tokens, at = [], 0
    while at < len(text):
        match = LIBERTY_TOKEN.match(text, at)
        if not match:
            raise Unparsed(f"{path}: unreadable text at line {text.count(chr(10), 0, at) + 1}")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, text.count("\n", 0, at) + 1))
        at = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text(), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends inside a group")
        token, line = tokens[position]
        if expected and token != expected:
            raise Unparsed(f"{path}:{line}: '{expected}' expected, found '{token}'")
        position += 1
        return token

    def group_body():
        group = {"attributes": {}, "groups": []}
        while tokens[position][0] != "}":
            name = take()
            if tokens[position][0] == ":":
                take(":")
                group["attributes"][name] = take().strip('"')
                take(";")
            elif tokens[position][0] == "(":
                take("(")
                arguments = []
                while tokens[position][0] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if tokens[position][0] == "{":
                    take("{")
                    child = group_body()
                    child.update(kind=name, arguments=arguments)
                    group["groups"].append(child)
                    take("}")
                else:
                    take(";")
                    group["attributes"][name] = arguments
            else:
                raise Unparsed(f"{path}:{tokens[position][1]}: '{tokens[position][0]}' after {name}")
        return group

    take("library")
    take("(")
    name = take()
    take(")")
    take("{")
    library = group_body()
    take("}")
    if position != len(tokens):
        raise Unparsed(f"{path}:{tokens[position][1]}: text after the library")
    library["name"] = name
    return library


def numbers(text):
    return [float(value) for value in ",".join(text).replace(" ", "").split(",") if value]


def table_value(table, templates, variables):
    template = templates.get(table["arguments"][0])
    values = [numbers([row]) for row in table["attributes"]["values"]]
    if table["arguments"][0] == "scalar":
        return values[0][0]
    if template is None:
        raise Unparsed(f"table template {table['arguments'][0]} is not defined")
    axes = []
    for index in (1, 2):
        variable = template["attributes"].get(f"variable_{index}")
        if variable is None:
            break
        points = numbers(table["attributes"].get(f"index_{index}", template["attributes"][f"index_{index}"]))
        if variable not in variables:
            raise Unparsed(f"no value for the table variable {variable}")
        axes.append((points, variables[variable]))
    if len(axes) == 1:
        values = [[row[0]] for row in values] if len(values) > 1 else [[value] for value in values[0]]
        axes.append(([0.0], 0.0))

    def bracket(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(points) - 2, sum(point <= value for point in points) - 1))
        return low, low + 1, (value - points[low]) / (points[low + 1] - points[low])

    (first, second) = axes
    i0, i1, s = bracket(*first)
    j0, j1, t = bracket(*second)
    return ((1 - s) * (1 - t) * values[i0][j0] + s * (1 - t) * values[i1][j0]
            + (1 - s) * t * values[i0][j1] + s * t * values[i1][j1])


# FLAT TIMING
def read_ports(path):
    clocks, ends, unclocked = {}, {}, []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) == 6 and words[0] == "clock" and words[3] == "slew":
                clocks[words[1]] = {"port": words[2], "rise": float(words[4]), "fall": float(words[5])}
            elif (len(words) == 9 and words[0] in ("input", "output") and words[6] in ("slew", "load")
                  and words[3] in ("setup", "hold", "late", "early") and words[4] in ("rise", "fall")
                  and words[8] in ("check", "bound", "through", "unclocked")):
                kind, port, clock, check, edge, value, _, index, how = words
                if clock == "none" or how in ("through", "unclocked"):
                    unclocked.append(f"{port} {check} {edge} ({how})")
                    continue
                key = (port, clock, check, edge, how)
                value, index = float(value), float(index)
                worse = value < ends[key][0] if key in ends and check == "early" else value > ends.get(key, (-1e9,))[0]
                if worse:
                    ends[key] = (value, index)
            else:
                raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")
    if not clocks or not ends:
        raise Unparsed(f"{path}: no clocks or no port timing")
    return clocks, ends, unclocked


def model_arcs(library):
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells in the library, not one")
    cell = cells[0]
    templates = {group["arguments"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    pins, arcs = {}, {}
    for pin in [group for group in cell["groups"] if group["kind"] == "pin"] + \
            [member for bus in cell["groups"] if bus["kind"] == "bus" for member in bus["groups"] if member["kind"] == "pin"]:
        name = pin["arguments"][0]
        pins[name] = pin["attributes"].get("direction")
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            if kind not in KNOWN_TIMING_TYPES:
                raise Unparsed(f"pin {name} has a {kind} arc, which the check does not compare")
            related = timing["attributes"].get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                for table in timing["groups"]:
                    edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table["kind"])
                    if edge:
                        arcs[(name, related, check, edge)] = table
            elif kind == "rising_edge":
                check = "early" if "sdf_cond" in timing["attributes"] else "late"
                for table in timing["groups"]:
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table["kind"])
                    if edge:
                        arcs[(name, related, check, edge)] = table
    return cell["arguments"][0], pins, arcs, templates


# The model's delay arcs leave the derates out, since the top applies its own to them.
def cell_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0] != "set_timing_derate" or any(word.startswith("[") for word in words):
                continue
            kinds = {word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")}
            if set(words[1:-1]) - kinds - {"-early", "-late"}:
                raise Unparsed(f"{path}: unread derate: {line.strip()}")
            if not kinds or "-cell_delay" in kinds:
                derates["early" if "-early" in words else "late"] = float(words[-1])
    return derates


def check_corner(corner, liberty_path, ports_path, design, def_pins, derates):
    library = read_liberty(liberty_path)
    clocks, ends, unclocked = read_ports(ports_path)
    cell, pins, arcs, templates = model_arcs(library)

    signal_pins = {name: pin["direction"].lower() for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    differing = {name for name in set(signal_pins) & set(pins) if signal_pins[name] != pins[name]}
    missing = set(signal_pins) - set(pins)
    extra = set(pins) - set(signal_pins)
    detail = f"cell {cell}, {len(pins)} pins against {len(signal_pins)} signal pins of the layout"
    for label, names in (("missing", missing), ("extra", extra), ("other direction", differing)):
        if names:
            detail += f"; {label}: {some(names)}"
    verdict(cell == design and not (missing or extra or differing), f"{corner} ports", detail)

    groups = {"setup": "setup", "hold": "hold", "late": "clock_to_output_late", "early": "clock_to_output_early"}
    bounds = []
    for check, group in groups.items():
        compared, worst, bad, missing = 0, (0.0, ""), [], []
        scale = derates.get(check, 1.0)
        for (port, clock, kind, edge, how), (flat, index) in sorted(ends.items()):
            if kind != check:
                continue
            table = arcs.get((port, clock, kind, edge))
            if table is None:
                missing.append(f"{port} {edge} from {clock}")
                continue
            if how == "bound":
                bounds.append(f"{port} {edge} model {table_value(table, templates, {'related_pin_transition': clocks[clock]['rise'], 'constrained_pin_transition': index}):.3f} flat {flat:.3f} ns")
                continue
            clock_slew = clocks[clock]["rise"]
            if check in ("setup", "hold"):
                variables = {"related_pin_transition": clock_slew, "constrained_pin_transition": index}
            else:
                variables = {"input_net_transition": clock_slew, "total_output_net_capacitance": index}
            model = scale * table_value(table, templates, variables)
            difference = model - flat
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {edge}")
            if abs(difference) > max(TOLERANCE_NS, TOLERANCE_SHARE * abs(flat)):
                bad.append(f"{port} {edge} model {model:.4f} flat {flat:.4f} ns")
        timed = {key[:4] for key in ends}
        extra = [f"{port} {edge} from {clock}" for (port, clock, kind, edge) in arcs
                 if kind == check and (port, clock, kind, edge) not in timed]
        detail = f"{compared} arcs, worst difference {worst[0] * 1000:+.1f} ps"
        detail += f" at {worst[1]}" if worst[1] else ""
        detail += f" (limit {TOLERANCE_NS * 1000:.0f} ps or {TOLERANCE_SHARE:.0%})"
        detail += f", model times {scale:g}" if check in ("late", "early") else ""
        for label, items in (("outside", bad), ("missing from the model", missing), ("not in flat timing", extra)):
            if items:
                detail += f"; {label}: {some(items)}"
        verdict(compared > 0 and not (bad or missing or extra), f"{corner} {group}", detail)
    if bounds:
        print(f"NOTE {corner} not compared, set_max_delay bounds that the model times against the clock: {some(bounds, 6)}")
    if unclocked:
        print(f"NOTE {corner} not compared, no clock at the far end: {some(unclocked, 6)}")


def check_drop_in(lef_path, reference_path, units):
    macro = read_lef(lef_path, units)
    reference = read_lef(reference_path, units)
    verdict(macro["name"] == reference["name"], "drop-in name", f"macro {macro['name']}, reference {reference['name']}")
    verdict(macro["size"] == reference["size"] and macro["origin"] == reference["origin"], "drop-in outline",
            f"{macro['size'][0] / units:.3f} x {macro['size'][1] / units:.3f} um, "
            f"reference {reference['size'][0] / units:.3f} x {reference['size'][1] / units:.3f} um")

    pins, reference_pins = macro["pins"], reference["pins"]
    missing = set(reference_pins) - set(pins)
    extra = set(pins) - set(reference_pins)
    differing = {name for name in set(pins) & set(reference_pins)
                 if any(pins[name][key] != reference_pins[name][key] for key in ("shapes", "direction", "use"))}
    detail = f"{len(reference_pins) - len(missing) - len(differing)} of {len(reference_pins)} pins alike in layer, rectangle, direction and use"
    for label, names in (("missing", missing), ("extra", extra), ("differing", differing)):
        if names:
            detail += f"; {label}: {some(names)}"
    verdict(not (missing or extra or differing), "drop-in pins", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--same-as", metavar="LEF", help="abstract of the design that this one replaces")
    parser.add_argument("--sdc", help="constraints of the models, for their derates")
    parser.add_argument("--corner", nargs=3, action="append", default=[], metavar=("NAME", "LIBERTY", "PORTS"))
    arguments = parser.parse_args()

    try:
        design, units, die, def_pins, wiring = read_def(arguments.layout)
    except (OSError, Unparsed, ValueError, IndexError) as error:
        verdict(False, "def", str(error))
        return 1
    if arguments.lef:
        try:
            check_lef(arguments.lef, design, units, die, def_pins, wiring)
        except (OSError, Unparsed, ValueError, IndexError, KeyError) as error:
            verdict(False, "lef", str(error))
    if arguments.same_as:
        try:
            check_drop_in(arguments.lef, arguments.same_as, units)
        except (OSError, Unparsed, ValueError, IndexError, KeyError, TypeError) as error:
            verdict(False, "drop-in", str(error))
    derates = {}
    if arguments.corner:
        try:
            derates = cell_derates(arguments.sdc or "")
        except (OSError, Unparsed, ValueError) as error:
            verdict(False, "sdc", f"no derates read: {error}")
    for name, liberty, ports in arguments.corner:
        try:
            check_corner(name, liberty, ports, design, def_pins, derates)
        except (OSError, Unparsed, ValueError, IndexError, KeyError) as error:
            verdict(False, name, str(error))
    if not arguments.lef and not arguments.corner:
        verdict(False, "views", "nothing to check")
    print(f"Views check {'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
