import re
import sys

import klayout.db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_check_gds.py GDS LEF")
    gds_path, lef_path = sys.argv[1:]
    misses = []

    # outline of the abstract
    with open(lef_path) as handle:
        lef = handle.read()
    size = re.search(r"MACRO are_top\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.S)
    if not size:
        sys.exit(f"{lef_path}: no SIZE for are_top")
    width, height = (float(value) for value in size.groups())

    layout = klayout.db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["are_top"]:
        misses.append(f"top cells {tops}, not ['are_top']")
    top = layout.cell("are_top")
    if top is None:
        sys.exit(f"{gds_path}: no cell are_top; gds: FAIL")

    box = top.dbbox()
    print(f"gds: {layout.cells()} cells, top {' '.join(tops)}, "
          f"box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"{len(layout.layer_indexes())} layers")
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.width() - width) > 1e-6 or abs(box.height() - height) > 1e-6:
        misses.append(f"box {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
                      f"the abstract {width} x {height} um at the origin")

    # the lanes, and cells without shapes of their own or below them
    lanes = [instance for instance in top.each_inst() if instance.cell.name == "are_lane"]
    print(f"are_lane placed {len(lanes)} times")
    if len(lanes) != 4:
        misses.append(f"are_lane placed {len(lanes)} times, not 4")
    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()})
    print(f"cells without shapes: {' '.join(empty) if empty else 'none'}")

    if misses:
        print("gds: FAIL")
        for miss in misses:
            print(f"  {miss}")
        sys.exit(1)
    print("gds: read back")


if __name__ == "__main__":
    main()
