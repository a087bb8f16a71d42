"""Kit DRC of the hand-off GDS along its outline.

The hand-off GDS differs from the flow's, which sign-off checked, only by the pin shapes that
pin_drawing.py copies onto the drawing layers, and every pin lies on the outline. A band along
the outline (--clip) keeps the kit's run short and holds no SRAM. Cutting the band makes false
violations at its inner edge (wires and via arrays cut short), so the check (--check) passes
those within a micron of the cut and fails on any other.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOLERANCE_UM = 1.0
BAND_CELL = "edge_band"


def clip(source, band_um, target):
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL edge band: {source} has {len(tops)} top cells")
    top = tops[0]
    outline = top.bbox()
    band = int(round(band_um / layout.dbu))
    if band * 2 >= min(outline.width(), outline.height()):
        sys.exit(f"FAIL edge band: a band of {band_um} um fills the outline")

    # BANDS
    boxes = [
        db.Box(outline.left, outline.bottom, outline.right, outline.bottom + band),
        db.Box(outline.left, outline.top - band, outline.right, outline.top),
        db.Box(outline.left, outline.bottom + band, outline.left + band, outline.top - band),
        db.Box(outline.right - band, outline.bottom + band, outline.right, outline.top - band),
    ]
    for instance in top.each_inst():
        if "sram" in instance.cell.name and any(instance.bbox().overlaps(box) for box in boxes):
            sys.exit(f"FAIL edge band: a macro {instance.cell.name} reaches into the band")
    pieces = layout.multi_clip(top.cell_index(), boxes)
    banded = layout.create_cell(BAND_CELL)
    for piece in pieces:
        banded.insert(db.CellInstArray(piece, db.Trans()))
    banded.flatten(-1, True)

    if banded.bbox().empty():
        sys.exit(f"FAIL edge band: the band of {source} is empty")

    options = db.SaveLayoutOptions()
    options.select_cell(banded.cell_index())
    layout.write(target, options)
    shapes = sum(banded.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"{target}: band of {band_um} um, {shapes} shapes")


def violations(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL edge band: {report} can't be read ({error})")
    found = root.find("items")
    if found is None:
        sys.exit(f"FAIL edge band: {report} has no items section")
    result = []
    for item in found.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        for value in item.iter("value"):
            kind, _, geometry = (value.text or "").partition(":")
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", geometry)]
            if kind not in ("polygon", "edge-pair", "edge", "box") or len(numbers) < 4 or len(numbers) % 2:
                sys.exit(f"FAIL edge band: {report} has a value that is not read: {value.text!r}")
            xs, ys = numbers[0::2], numbers[1::2]
            result.append((category, min(xs), min(ys), max(xs), max(ys)))
    return result


def check(band_gds, band_um, report):
    layout = db.Layout()
    layout.read(band_gds)
    outline = layout.top_cells()[0].dbbox()
    inner = outline.enlarged(-band_um, -band_um)
    near = TOLERANCE_UM

    # A violation that reaches the band's inner edge is one that the cut made.
    cut = 0
    kept = []
    for category, left, bottom, right, top in violations(report):
        if right + near >= inner.left and left - near <= inner.right and \
                top + near >= inner.bottom and bottom - near <= inner.top:
            cut += 1
        else:
            kept.append((category, left, bottom, right, top))
    if cut == 0:
        print(f"FAIL edge band: {report} has no violation at the cut, so the kit's run saw no shapes")
        return 1
    if kept:
        categories = sorted({violation[0] for violation in kept})
        print(f"FAIL edge band: {len(kept)} violations away from the cut, in {', '.join(categories)}")
        for category, left, bottom, right, top in kept[:10]:
            print(f"  {category} ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f})")
        return 1
    print(f"PASS edge band: no violation within {band_um - near:g} um of the outline "
          f"({cut} at the cut, {near:g} um or less from it)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clip", nargs=2, metavar=("GDS", "OUTPUT"))
    parser.add_argument("--band", type=float, default=20.0)
    parser.add_argument("--check", nargs=2, metavar=("BAND_GDS", "REPORT"))
    args = parser.parse_args()
    if args.clip:
        clip(args.clip[0], args.band, args.clip[1])
        return 0
    if args.check:
        return check(args.check[0], args.band, args.check[1])
    parser.error("give --clip or --check")


if __name__ == "__main__":
    sys.exit(main())
