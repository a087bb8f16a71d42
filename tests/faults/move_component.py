#!/usr/bin/env python3
"""Deliberate test fault: move one placed component of a DEF by a distance in x, in place."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("component")
    parser.add_argument("microns", type=float)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    # DEF escapes the brackets of a bus name.
    name = "".join("\\\\?" + re.escape(c) if c in "[]" else re.escape(c) for c in arguments.component)
    pattern = re.compile(r"^(\s*- " + name + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
    moved, count = pattern.subn(
        lambda match: f"{match.group(1)}{int(match.group(2)) + round(arguments.microns * units)} {match.group(3)}{match.group(4)}", text)
    if count != 1:
        raise SystemExit(f"move_component: {arguments.component} found {count} times in {arguments.def_file}")
    open(arguments.def_file, "w").write(moved)
    print(f"{arguments.component} moved {arguments.microns} um in x")


if __name__ == "__main__":
    main()
