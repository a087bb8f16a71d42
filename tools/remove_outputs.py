#!/usr/bin/env python3
import argparse
import re
import sys


def remove_outputs(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"no module {top} with a port list")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"module {top} has no end")

    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"{top} has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in names]

    body = text[header.end():end]
    for name in names:
        # The driver stays, so the port becomes a wire of the same range.
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(
            lambda found: found.group(1) + "wire " + (found.group(2) or "") + name + ";", body)
        if count != 1:
            sys.exit(f"{top}: {count} output declarations of {name}")

    return (text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):header.end()]
            + body + text[end:])


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some outputs of its top turned into inner wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True, help="copy to write")
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as copy:
        copy.write(remove_outputs(text, arguments.top, arguments.ports))


if __name__ == "__main__":
    main()
