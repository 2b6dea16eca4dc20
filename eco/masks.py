"""Compare the merged shapes of the layers that a metal-only change keeps."""
import sys

import klayout.db as db

# M1, then V7 to M9 of the platform's layer map
KEPT_LAYERS = {"M1": 19, "V7": 75, "M8": 80, "V8": 85, "M9": 90}


def merged(layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


before = db.Layout()
before.read(sys.argv[1])
after = db.Layout()
after.read(sys.argv[2])
changed = 0
for name, number in KEPT_LAYERS.items():
    old = merged(before, number)
    new = merged(after, number)
    if old.is_empty():
        print(f"MASKS {name}: no shapes in {sys.argv[1]}")
        changed += 1
        continue
    difference = old ^ new
    area = difference.area() * before.dbu * before.dbu
    print(f"MASKS {name}: {old.count()} merged shapes, {difference.count()} differ, {area:.6f} um2")
    if difference.count():
        changed += 1
if changed:
    print(f"MASKS: {changed} layers differ")
    sys.exit(1)
print("MASKS: kept layers unchanged")
