import argparse
import sys

import klayout.db as db


def lef_size(lef_file, top):
    """SIZE of the block in the abstract, in um."""
    inside = False
    with open(lef_file) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["MACRO", top]:
                inside = True
            elif inside and fields[:1] == ["SIZE"]:
                return float(fields[1]), float(fields[3])
    sys.exit(f"FAULT: no SIZE of {top} in {lef_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="xpic")
    parser.add_argument("--macro", action="append", default=[])
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAULT: {args.gds} could not be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAULT: top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)

    # outline against the abstract
    width, height = lef_size(args.lef, args.top)
    box = top.dbbox()
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        sys.exit(f"FAULT: layout {box.width():.3f} x {box.height():.3f} um, abstract {width:.3f} x {height:.3f} um")

    # merged cells: every placed cell has a drawing, the SRAMs included
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.child_cells() == 0)
    if empty:
        sys.exit(f"FAULT: {len(empty)} cells without shapes, such as {empty[:5]}")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    for macro in args.macro:
        if macro not in placed:
            sys.exit(f"FAULT: no instance of {macro} in {args.gds}")
        if layout.cell(macro).bbox().empty():
            sys.exit(f"FAULT: {macro} has no layout")
    fill = sum(count for name, count in placed.items() if "__fill_" in name)
    decap = sum(count for name, count in placed.items() if "__decap_" in name)
    if fill + decap == 0:
        sys.exit("FAULT: no fill or decap cells in the layout")

    layers = len([index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()])
    print(f"gds: {args.top} {box.width():.2f} x {box.height():.2f} um as in the abstract, "
          f"{sum(placed.values())} instances of {len(placed)} cells, {fill} fill and {decap} decap cells, "
          + ", ".join(f"{placed[macro]} {macro}" for macro in args.macro)
          + f", {layers} layers drawn")


if __name__ == "__main__":
    main()
