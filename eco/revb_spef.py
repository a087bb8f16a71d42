#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a file, so that those keep the estimates they have."""

import argparse


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("spef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    left_out = {plain(line.strip()) for line in open(arguments.nets) if line.strip()}
    indices = set()
    dropped = 0
    skipping = False
    section = None
    with open(arguments.spef) as spef, open(arguments.output, "w") as output:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                skipping = line.split()[1] in indices
                dropped += skipping
            elif section == "names" and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                if plain(name.strip()) in left_out:
                    indices.add(index)
            if not skipping:
                output.write(line)
            elif line.startswith("*END"):
                skipping = False
    print(f"{arguments.output}: {dropped} nets left out")


if __name__ == "__main__":
    main()
