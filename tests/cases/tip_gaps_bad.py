#!/usr/bin/env python3
"""Writes a bad input for scripts/tip_gaps.py: a GDS with one gap under each
judged tip rule of the ASAP7 design rule manual (M1-M3 Design Rules) on M1,
M2 and M3, and beside each a gap that just meets its rule. The check must
report each of the nine judged rules once and fail.

Usage: tip_gaps_bad.py OUT.gds (the database unit is the flow's, 0.25 nm)."""

import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30}
# rule: (first edge length, second edge length or None for a long side, gap), in nm
CASES = {
    "S.2": (18, None, 25),
    "S.3": (30, 30, 27),
    "S.4": (18, 18, 31),
    "S.5": (18, 30, 31),
}


def main():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TIP_GAPS_BAD")
    scale = round(0.001 / layout.dbu)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale))

    y = 0
    for name, number in LAYERS.items():
        layer = layout.layer(number, 0)
        for rule, (first, second, limit) in CASES.items():
            if name == "M1" and rule != "S.3":
                continue
            for gap in (limit - 1, limit):  # one under the rule, one that meets it
                # a line 400 nm long whose end (first nm wide) faces, gap nm away,
                # either a tall shape's long side or another line's end
                box(layer, 0, y, 400, y + first)
                if second is None:
                    box(layer, 400 + gap, y - 200, 600 + gap, y + first + 200)
                else:
                    box(layer, 400 + gap, y, 800 + gap, y + second)
                y += 1000
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
