import sys

import klayout.db as db

# one 36 x 36 nm square on M1 near the die's lower left corner, outside the rows
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
corner = top.bbox().p1
step = int(0.1 / layout.dbu)
size = int(0.036 / layout.dbu)
top.shapes(layout.layer(19, 0)).insert(db.Box(corner.x + step, corner.y + step, corner.x + step + size, corner.y + step + size))
layout.write(sys.argv[2])
print(f"added an M1 square at {(corner.x + step) * layout.dbu:.3f} {(corner.y + step) * layout.dbu:.3f} um")
