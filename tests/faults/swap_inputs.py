#!/usr/bin/env python3
"""Deliberate test fault: swap the nets on one input pin of two cells of a netlist, in place."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("pin")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    spans = []
    for cell in (arguments.first, arguments.second):
        # A cell's statement runs from its name to the next semicolon; an escaped name ends in a space.
        head = re.compile(r"\s(\\" + re.escape(cell) + r" |" + re.escape(cell) + r"\s)\s*\(")
        found = [match for match in head.finditer(text)]
        if len(found) != 1:
            raise SystemExit(f"swap_inputs: {cell} found {len(found)} times in {arguments.netlist}")
        start = found[0].end()
        end = text.index(";", start)
        pin = re.compile(r"\." + re.escape(arguments.pin) + r"\(\s*(\\\S+ |[^()\s]+)\s*\)")
        match = pin.search(text, start, end)
        if match is None:
            raise SystemExit(f"swap_inputs: {cell} has no pin {arguments.pin}")
        spans.append(match.span(1))
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    a_net, b_net = text[a_start:a_end], text[b_start:b_end]
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    open(arguments.netlist, "w").write(text)
    print(f"{arguments.pin} of {arguments.first} and {arguments.second} swapped")


if __name__ == "__main__":
    main()
