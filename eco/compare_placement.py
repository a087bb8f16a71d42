#!/usr/bin/env python3
"""Check that every macro and cell of a start DEF stands in a later DEF with its master, place and orientation."""

import argparse
import re
import sys

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                found[match.group(1)] = match.groups()[1:]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    if not start or not final:
        sys.exit("compare_placement: no components read")

    # Fill and decap cells may give way to new cells, and are left out.
    failed = False
    for kind, wanted in (("macros", lambda master: "sram" in master),
                         ("cells", lambda master: "sram" not in master and not re.search(r"__(fill|decap)_", master))):
        names = [name for name, (master, *_) in start.items() if wanted(master)]
        moved = [name for name in names if final.get(name) != start[name]]
        print(f"{kind}: {len(names) - len(moved)} of {len(names)} in place")
        for name in moved[:10]:
            print(f"  {name}: {start[name]} is {final.get(name, 'missing')}")
        failed |= bool(moved)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
