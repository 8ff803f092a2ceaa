#!/usr/bin/env python3
"""Writes the recommended-rule check's test layouts: two TopMetal2 lines 100 um long,
side by side, one 10 um wide and one 4 um wide. 'bad' keeps them 2 um apart (TM2.b is
met, TM2.bR is not), 'good' keeps them 6 um apart. The kit's deck flags a narrow line
beside a wide one; two wide lines close together give it no marker.

    $PYTHON_EXE tests/drc/bad_gds.py DIR
"""
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_case")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0.0, 0.0, 100.0, 10.0))
    top.shapes(layer).insert(db.DBox(0.0, 10.0 + gap, 100.0, 14.0 + gap))
    layout.write(str(path))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "bad.gds", 2.0)
write(folder / "good.gds", 6.0)
