#!/usr/bin/env python3
"""DRC window count

Counts the distinct 10 um windows that the sign-off DRC judged over several
runs. Each run's drc/ folder holds one GDS clip a window. A clip is placed
at the median centre of its shapes, which falls inside its window unless
most of its shapes are long wires that cross it, so two windows can be
counted as one and the count is a lower bound.
Usage: drc_windows.py NAME=FOLDER [NAME=FOLDER ...]
"""
import glob
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
SHAPES_A_LAYER = 2000


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        taken = 0
        while not shapes.at_end() and taken < SHAPES_A_LAYER:
            box = shapes.shape().bbox().transformed(shapes.trans())
            xs.append(box.center().x * layout.dbu)
            ys.append(box.center().y * layout.dbu)
            taken += 1
            shapes.next()
    if not xs:
        raise SystemExit(f"drc_windows: {path} holds no shapes")
    return int(statistics.median(xs) // WINDOW_UM), int(statistics.median(ys) // WINDOW_UM)


runs = {}
for argument in sys.argv[1:]:
    name, _, folder = argument.partition("=")
    files = sorted(glob.glob(f"{folder}/window*.gds"))
    if not files:
        raise SystemExit(f"drc_windows: no window clips in {folder}")
    windows = {window_of(path) for path in files}
    runs[name] = windows
    print(f"drc_windows: {name}: {len(files)} clips, {len(windows)} distinct windows")
if not runs:
    raise SystemExit(__doc__)
union = set().union(*runs.values())
first = next(iter(runs))
for name, windows in runs.items():
    if name != first:
        print(f"drc_windows: {name}: {len(windows - runs[first])} windows not in {first}")
print(f"drc_windows: at least {len(union)} distinct windows over {len(runs)} runs")
