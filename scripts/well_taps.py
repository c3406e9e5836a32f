"""Every n-well of a level's GDS reaches a tap cell.

Sign-off's lvs wells item judges the top's GDS with the partitions' cells in it, but counts as taps only
the tap masters that the top's own database places: the partitions place TAPCELL_ASAP7_75t_R and the top
TAPCELL_ASAP7_75t_L, so every n-well inside a partition reads as untied there. This check stands in for
that item. It merges the n-well layer of the whole GDS, every level of the hierarchy flattened, and
fails on any merged n-well that no instance of the named tap masters overlaps, at any depth.

    $PYTHON_EXE scripts/well_taps.py GDS --taps MASTER[,MASTER...]

It prints one line a tap master with its instance count, the merged n-wells, the n-wells without a
tap of any named master and, for reading against sign-off, those without a tap placed directly in the
top cell. It fails (exit 1, a line starting FAIL:) on an n-well without a tap, on a GDS with no n-well
layer or no instance of a named master, and on any error.
"""

import argparse
import sys

import klayout.db as db

NWELL = (1, 0)  # the kit's n-well layer in its GDS layer map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--taps", required=True, help="tap masters, separated by commas")
    parser.add_argument("--list", type=int, default=10, help="untapped n-wells to print")
    args = parser.parse_args()
    masters = [name for name in args.taps.split(",") if name]
    if not masters:
        print("FAIL: well_taps: no tap master named")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        print(f"FAIL: well_taps: {args.gds} has {len(layout.top_cells())} top cells")
        return 1
    top = layout.top_cell()
    layer = layout.find_layer(*NWELL)
    if layer is None:
        print(f"FAIL: well_taps: {args.gds} has no n-well layer {NWELL[0]}/{NWELL[1]}")
        return 1
    wells = db.Region(top.begin_shapes_rec(layer)).merged()
    if wells.is_empty():
        print(f"FAIL: well_taps: {args.gds} draws no n-well")
        return 1

    taps = {name: db.Region() for name in masters}
    direct = db.Region()
    walker = top.begin_instances_rec()
    while not walker.at_end():
        name = walker.inst_cell().name
        if name in taps:
            box = (walker.trans() * walker.inst_trans()) * walker.inst_cell().bbox()
            taps[name].insert(box)
            if walker.cell_index() == top.cell_index():
                direct.insert(box)
        walker.next()
    status = 0
    every = db.Region()
    for name in masters:
        print(f"well_taps: {name}: {taps[name].count()} instances")
        if taps[name].is_empty():
            print(f"FAIL: well_taps: no instance of {name} in {args.gds}")
            status = 1
        every += taps[name]

    bare = wells.not_interacting(every)
    print(f"well_taps: {wells.count()} merged n-wells in {top.name}")
    print(f"well_taps: {wells.not_interacting(direct).count()} n-wells reach no tap placed in {top.name} itself")
    print(f"well_taps: {bare.count()} n-wells reach no tap of {', '.join(masters)}")
    for polygon in list(bare.each())[: args.list]:
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"FAIL: well_taps: n-well at {box.left:.3f},{box.bottom:.3f} um to {box.right:.3f},{box.top:.3f} um reaches no tap")
    if not bare.is_empty():
        print(f"FAIL: well_taps: {bare.count()} n-wells of {args.gds} reach no tap")
        status = 1
    if status == 0:
        print(f"PASS: well_taps: every n-well of {args.gds} reaches a tap")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL: well_taps: {error}")
        sys.exit(1)
