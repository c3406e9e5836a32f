import sys

import klayout.db as db

SITE_UM = 0.054
MASTER = "NAND2xp5_ASAP7_75t_L"

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# FAULT
# The lowest and then westmost NAND2 of the top cell moves east by one placement site.
candidates = [inst for inst in top.each_inst() if inst.cell.name == MASTER]
if not candidates:
    sys.exit(f"case: {source} has no instance of {MASTER}")
inst = min(candidates, key=lambda candidate: (candidate.trans.disp.y, candidate.trans.disp.x))
x, y = inst.trans.disp.x * layout.dbu, inst.trans.disp.y * layout.dbu
inst.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))
print(f"case: {MASTER} at ({x:.3f}, {y:.3f}) moved east by {SITE_UM} um")

# A box on layer 5/0, which the kit's map does not have, sits on the moved cell.
box = db.DBox(x, y, x + SITE_UM, y + SITE_UM)
top.shapes(layout.layer(5, 0)).insert(box)
print(f"case: a box on layer 5/0 at ({x:.3f}, {y:.3f})")

layout.write(target)
