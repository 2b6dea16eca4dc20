"""Which of the die's DRC windows each sampled drc run drew.

The drc check's folder names a window only by its draw order (windowN.gds).
A clip keeps every shape that touches its window, so the grid's straps place
it: the M7 straps (vertical, 4.32 um apart) give the window's column and the
M6 straps (horizontal, 2.16 um apart) its row. Where a clip has neither, a
layer edge on a grid line plus or minus the clip's margin of 0.6 um decides.
"""
import glob
import json
import sys

import klayout.db as db

DIE_WIDTH = 150.12
DIE_HEIGHT = 225.18
COLUMNS = 16
ROWS = 23
MARGIN = 0.6


def grid_hits(edges, pitch, count):
    hits = set()
    for value in edges:
        for index in range(count):
            if abs(value - (index * pitch - MARGIN)) < 0.03 or abs(value - ((index + 1) * pitch + MARGIN)) < 0.03:
                hits.add(index)
    return hits


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu
    xs, ys, small, straps = [], [], None, {}
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox()
        left, bottom, right, upper = box.left * unit, box.bottom * unit, box.right * unit, box.top * unit
        info = layout.get_info(layer)
        if (info.layer, info.datatype) == (70, 0) and right - left < 14:
            straps["M7"] = (left, right)
        if (info.layer, info.datatype) == (60, 0) and upper - bottom < 14:
            straps["M6"] = (bottom, upper)
        xs += [left, right]
        ys += [bottom, upper]
        if right - left < 12 and upper - bottom < 12:
            small = (left, bottom, right, upper) if small is None else (
                min(small[0], left), min(small[1], bottom), max(small[2], right), max(small[3], upper))
    if small is None:
        sys.exit(f"drc_windows: no small layer in {path}")
    pitch_x = DIE_WIDTH / COLUMNS
    pitch_y = DIE_HEIGHT / ROWS
    centre_x = (small[0] + small[2]) / 2 / pitch_x - 0.5
    centre_y = (small[1] + small[3]) / 2 / pitch_y - 0.5
    if straps.get("M7"):
        column = int(sum(straps["M7"]) / 2 // pitch_x)
    else:
        hits = [c for c in grid_hits(xs, pitch_x, COLUMNS) if abs(c - centre_x) <= 1.0]
        column = min(hits, key=lambda c: abs(c - centre_x)) if hits else round(centre_x)
    if straps.get("M6"):
        row = int(sum(straps["M6"]) / 2 // pitch_y)
    else:
        hits = [r for r in grid_hits(ys, pitch_y, ROWS) if abs(r - centre_y) <= 1.0]
        row = min(hits, key=lambda r: abs(r - centre_y)) if hits else round(centre_y)
    return min(max(column, 0), COLUMNS - 1), min(max(row, 0), ROWS - 1)


drawn = {}
for run in sys.argv[1:]:
    paths = glob.glob(f"{run}/drc/window*.gds")
    if not paths:
        sys.exit(f"drc_windows: no windows in {run}/drc")
    windows = {window_of(path) for path in paths}
    if len(windows) != len(paths):
        sys.exit(f"drc_windows: {run} has {len(paths)} clips but {len(windows)} distinct windows")
    drawn[run] = sorted(windows)
    print(f"{run}: {len(windows)} windows")
union = set().union(*map(set, drawn.values()))
print(f"union: {len(union)} of {COLUMNS * ROWS} windows")
for row in reversed(range(ROWS)):
    print("".join("#" if (column, row) in union else "." for column in range(COLUMNS)))
never = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in union]
print(f"never drawn ({len(never)}, column and row from the south-west corner):")
print(" ".join(f"{column},{row}" for column, row in never))
json.dump(drawn, open("drc_windows.json", "w"), indent=1)
