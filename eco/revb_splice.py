#!/usr/bin/env python3
"""Splice the wiring of the routed nets into the patched DEF."""

import argparse
import re
import sys


def sections(path):
    """Return the DEF as lines, with the entries of COMPONENTS and NETS by name."""
    lines = open(path).read().split("\n")
    entries = {"COMPONENTS": {}, "NETS": {}}
    section = None
    name = None
    for number, line in enumerate(lines):
        head = re.match(r"^(COMPONENTS|NETS) \d+ ;", line)
        if head:
            section = head.group(1)
            entries[section]["start"] = number
            continue
        if section and line.startswith("END " + section):
            entries[section]["end"] = number
            section = None
            continue
        if section:
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                name = start.group(1)
                entries[section][name] = [number, number]
            if name:
                entries[section][name][1] = number
                if line.rstrip().endswith(";"):
                    name = None
    return lines, entries


def names(path):
    return [line.strip() for line in open(path) if line.strip()]


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name).replace("\\\\", "\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, nargs="+", help="files of net names to take")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    patched, patched_entries = sections(arguments.patched)
    routed, routed_entries = sections(arguments.routed)

    taken = {}
    for path in arguments.nets:
        for name in names(path):
            key = name if name in routed_entries["NETS"] else escaped(name)
            if key not in routed_entries["NETS"]:
                sys.exit(f"net {name} is not in {arguments.routed}")
            taken[key] = path

    # Nets whose wiring changed, apart from the changed nets themselves.
    rerouted = []
    replacement = {}
    for key, path in taken.items():
        first, last = routed_entries["NETS"][key]
        new = routed[first:last + 1]
        replacement[key] = new
        if key in patched_entries["NETS"]:
            first, last = patched_entries["NETS"][key]
            if patched[first:last + 1] != new and path == arguments.nets[-1]:
                rerouted.append(key)

    added = [key for key in routed_entries["COMPONENTS"]
             if key not in ("start", "end") and key not in patched_entries["COMPONENTS"]]

    # WRITE
    output = []
    skip_until = -1
    net_start = patched_entries["NETS"]["start"]
    component_end = patched_entries["COMPONENTS"]["end"]
    by_line = {first: key for key, (first, last) in
               ((k, v) for k, v in patched_entries["NETS"].items() if k not in ("start", "end"))}
    for number, line in enumerate(patched):
        if number <= skip_until:
            continue
        if number == patched_entries["COMPONENTS"]["start"]:
            count = int(line.split()[1]) + len(added)
            output.append(f"COMPONENTS {count} ;")
            continue
        if number == component_end:
            for key in added:
                first, last = routed_entries["COMPONENTS"][key]
                output.extend(routed[first:last + 1])
        if number > net_start and number in by_line and by_line[number] in replacement:
            key = by_line[number]
            output.extend(replacement[key])
            skip_until = patched_entries["NETS"][key][1]
            continue
        output.append(line)
    open(arguments.output, "w").write("\n".join(output))

    print(f"Nets spliced: {len(taken)}")
    print(f"Cells added by the router: {len(added)}")
    print(f"Other nets rerouted: {len(rerouted)}")
    for key in rerouted:
        print(f"  rerouted {key}")


if __name__ == "__main__":
    main()
