#!/usr/bin/env python3
import argparse
import re
import sys

PIN = "desc_valid"
SHIFT_UM = 0.46  # one met2 track
SETUP_NS = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs=2, required=True, metavar=("GOOD", "BAD"))
parser.add_argument("--liberty", nargs=2, required=True, metavar=("GOOD", "BAD"))
arguments = parser.parse_args()

# MOVED PIN
text = open(arguments.lef[0]).read()
block = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"no pin {PIN} in {arguments.lef[0]}")


def shifted(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT  {x1 + SHIFT_UM:g} {y1:g} {x2 + SHIFT_UM:g} {y2:g} ;"


moved, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", shifted, block.group(0), count=1)
if count != 1:
    sys.exit(f"pin {PIN} has no rectangle")
open(arguments.lef[1], "w").write(text[:block.start()] + moved + text[block.end():])

# ALTERED ARC
text = open(arguments.liberty[0]).read()
pin = re.search(rf'pin\("{re.escape(PIN)}"\) \{{.*?timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{{\s*values\((.*?)\);',
                text, re.S)
if not pin:
    sys.exit(f"no setup arc on {PIN} in {arguments.liberty[0]}")
values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda match: f"{float(match.group()) + SETUP_NS:.5f}", pin.group(1))
open(arguments.liberty[1], "w").write(text[:pin.start(1)] + values + text[pin.end(1):])
print(f"{arguments.lef[1]}: pin {PIN} moved {SHIFT_UM} um; {arguments.liberty[1]}: setup of {PIN} rise {SETUP_NS * 1000:.0f} ps later")
