#!/usr/bin/env python3
"""Writes the recommended-rule check's test layouts, each two TopMetal2 lines 100 um long
side by side:

- bad: a 10 um line and a 4 um line 2 um apart (TM2.b is met, TM2.bR is not);
- bad_wide: two 10 um lines 2 um apart, a pair that the kit's deck leaves unmarked;
- good: a 10 um line and a 4 um line 6 um apart.

With --chip GDS it also writes ring_gap.gds: that chip with its core ring's lower loops
brought back to 2 um apart, by a TopMetal2 strip along the inner loop's lower edge.

    $PYTHON_EXE tests/drc/bad_gds.py DIR [--chip GDS]
"""
import argparse
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_case")
    layer = layout.layer(*TOPMETAL2)
    for line in lines:
        top.shapes(layer).insert(db.DBox(*line))
    layout.write(str(path))


def ring_gap(chip, path):
    """The chip with the gap between its two lower ring loops narrowed to 2 um."""
    layout = db.Layout()
    layout.read(str(chip))
    top = layout.cell("vtx_chip")
    if top is None:
        raise SystemExit(f"{chip} has no cell vtx_chip")
    layer = layout.layer(*TOPMETAL2)
    loops = sorted((shape.dbbox() for shape in top.shapes(layer).each()
                    if abs(shape.dbbox().height() - 15.0) < 0.01 and shape.dbbox().width() > 2000.0),
                   key=lambda box: box.bottom)
    if len(loops) != 4:
        raise SystemExit(f"{chip}: {len(loops)} ring loop sides of 15 um on TopMetal2, not 4")
    outer, inner = loops[0], loops[1]
    gap = inner.bottom - outer.top
    if gap <= 2.0:
        raise SystemExit(f"{chip}: the lower loops are already {gap:.2f} um apart")
    top.shapes(layer).insert(db.DBox(inner.left, outer.top + 2.0, inner.right, inner.bottom))
    layout.write(str(path))
    print(f"ring_gap.gds: lower loops {gap:.2f} um apart in {chip}, 2.00 um in the copy")


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--chip")
args = parser.parse_args()
folder = Path(args.folder)
folder.mkdir(parents=True, exist_ok=True)
write(folder / "bad.gds", [(0.0, 0.0, 100.0, 10.0), (0.0, 12.0, 100.0, 16.0)])
write(folder / "bad_wide.gds", [(0.0, 0.0, 100.0, 10.0), (0.0, 12.0, 100.0, 22.0)])
write(folder / "good.gds", [(0.0, 0.0, 100.0, 10.0), (0.0, 16.0, 100.0, 20.0)])
if args.chip:
    ring_gap(Path(args.chip), folder / "ring_gap.gds")
