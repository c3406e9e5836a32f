"""Test case for scripts/well_taps.py: a copy of a GDS with every instance of one tap master removed.

    $PYTHON_EXE tests/cases/well_taps_removed.py GDS MASTER OUT
"""

import sys

import klayout.db as db

source, master, out = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(master)
if cell is None:
    print(f"FAIL: case: {source} has no cell {master}")
    sys.exit(1)
removed = sum(1 for parent_index in cell.each_parent_cell()
              for instance in layout.cell(parent_index).each_inst()
              if instance.cell_index == cell.cell_index())
if removed == 0:
    print(f"FAIL: case: no instance of {master} in {source}")
    sys.exit(1)
layout.delete_cell(cell.cell_index())
layout.write(out)
print(f"case: {removed} instances of {master} removed from {source}, written to {out}")
