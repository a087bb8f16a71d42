"""Pin shapes of the hand-off GDS on the drawing layers.

The flow's GDS draws each port's shape on the metal's pin datatype (16) alone, where the routed
wire does not cover it. A top that joins the block on the drawing datatype (20) then misses part
of the pin. This script copies every pin shape of the top cell onto the drawing datatype of the
same metal (--input, --output), or checks that each is covered there (--check), and fails if the
top cell has no pin shape at all.
"""
import argparse
import sys

import klayout.db as db

# sky130 layer numbers: li1 and met1 to met5; datatype 16 is the pin, 20 the drawing.
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL gds pins: {path} has {len(tops)} top cells")
    return layout, tops[0]


def pin_regions(layout, top):
    regions = {}
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        drawing = layout.find_layer(number, DRAWING)
        pins = db.Region(top.shapes(pin)) if pin is not None else db.Region()
        drawn = db.Region(top.shapes(drawing)) if drawing is not None else db.Region()
        regions[name] = (pins, drawn)
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input")
    parser.add_argument("--output")
    parser.add_argument("--check")
    args = parser.parse_args()
    if args.check:
        layout, top = load(args.check)
        total = 0
        missing = []
        for name, (pins, drawn) in pin_regions(layout, top).items():
            total += pins.count()
            uncovered = pins - drawn
            if not uncovered.is_empty():
                area = uncovered.area() * layout.dbu * layout.dbu
                missing.append(f"{name} {uncovered.count()} pieces, {area:.3f} um2")
        if total == 0:
            print(f"FAIL gds pins: no pin shape in the top cell of {args.check}")
            return 1
        if missing:
            print(f"FAIL gds pins: pin shapes not on the drawing layer: {'; '.join(missing)}")
            return 1
        print(f"PASS gds pins: {total} pin shapes, each covered on its drawing layer")
        return 0
    if not (args.input and args.output):
        parser.error("give --input and --output, or --check")
    layout, top = load(args.input)
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    if copied == 0:
        print(f"no pin shape in the top cell of {args.input}")
        return 1
    layout.write(args.output)
    print(f"{copied} pin shapes copied onto the drawing layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
