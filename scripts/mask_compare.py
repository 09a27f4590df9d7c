import os
import sys

import klayout.db as db

# drawing layers of the kit's layer map
MASKS = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45), ("M5", 50),
         ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90)]

held = os.environ["MASK_HELD"].split()
unknown = [mask for mask in held if mask not in dict(MASKS)]
if unknown:
    sys.exit(f"unknown masks: {' '.join(unknown)}")

layouts = []
for name in ("MASK_START", "MASK_FINAL"):
    layout = db.Layout()
    layout.read(os.environ[name])
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    sys.exit("the two layouts have different database units")

threads = int(os.environ.get("MASK_THREADS", "4"))
failures = 0
for mask, number in MASKS:
    regions = []
    for layout in layouts:
        index = layout.find_layer(number, 0)
        if index is None:
            regions.append(db.Region())
            continue
        region = db.Region(layout.top_cell().begin_shapes_rec(index))
        region.threads = threads
        regions.append(region.merged())
    start, final = regions
    added = (final - start).area() * layouts[0].dbu ** 2
    removed = (start - final).area() * layouts[0].dbu ** 2
    changed = added > 0 or removed > 0
    verdict = "held" if mask in held else "may change"
    if mask in held and changed:
        verdict = "FAIL held mask changed"
        failures += 1
    print(f"mask {mask:3} added {added:10.4f} um2, removed {removed:10.4f} um2, {'changed' if changed else 'unchanged'}, {verdict}")
print(f"mask check: {'pass' if failures == 0 else f'{failures} held masks changed'}")
sys.exit(1 if failures else 0)
