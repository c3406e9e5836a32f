import argparse
import sys
import time

import klayout.db as db

# LAYERS BELOW M1
# Numbers from the kit's KLayout layer properties, and from its LEF/DEF layer map for the V0 label. A
# required layer must appear in at least one of the two files. The others depend on the cells used,
# such as the threshold-voltage marks, or carry only labels and pins.
BELOW_M1 = [
    ("well", 1, 0, True),
    ("well pin", 1, 251, False),
    ("fin", 2, 0, True),
    ("substrate pin", 3, 251, False),
    ("gate", 7, 0, True),
    ("gate label", 7, 2, False),
    ("gate net", 7, 3, False),
    ("gate pin", 7, 251, False),
    ("dummy", 8, 0, False),
    ("gate cut", 10, 0, True),
    ("active", 11, 0, True),
    ("n select", 12, 0, True),
    ("p select", 13, 0, True),
    ("LIG", 16, 0, True),
    ("LIG label", 16, 2, False),
    ("LIG net", 16, 3, False),
    ("LIG blockage", 16, 4, False),
    ("LIG pin", 16, 251, False),
    ("LISD", 17, 0, True),
    ("LISD label", 17, 2, False),
    ("LISD net", 17, 3, False),
    ("LISD blockage", 17, 4, False),
    ("LISD pin", 17, 251, False),
    ("V0", 18, 0, True),
    ("V0 blockage", 18, 4, False),
    ("V0 pin", 18, 251, False),
    ("V0 label", 29, 0, False),
    ("SDT", 88, 0, True),
    ("SDT blockage", 88, 4, False),
    ("SLVT", 97, 0, False),
    ("LVT", 98, 0, False),
    ("SRAM DRC", 99, 0, False),
    ("SRAM VT", 110, 0, False),
]

# M1 to M9, V1 to V9 and the pad opening, with any datatype
METAL_STACK = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 96}

# Cell outlines, text and the die area, which are not mask layers
MARKERS = {100, 101, 235}


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        print(f"FAIL: {path} has {len(tops)} top cells ({names})")
        sys.exit(1)
    return layout, tops[0]


def layer_set(layout):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.top_cell().bbox_per_layer(index).empty():
            found.add((info.layer, info.datatype))
    return found


def has_labels(layout, index):
    return any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) for cell in layout.each_cell())


# Labels as boxes of 2 x 2 database units at their origins, so that they take part in the XOR. Only
# layers whose cells hold labels are read flat, since each flat read walks the whole tree.
def text_marks(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None or not has_labels(layout, index):
        return db.Region()
    return db.Texts(top.begin_shapes_rec(index)).polygons(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=15.0, help="tile edge in um")
    parser.add_argument("base")
    parser.add_argument("respin")
    args = parser.parse_args()

    start = time.time()
    base, base_top = read(args.base)
    respin, respin_top = read(args.respin)
    level = base_top.name
    print(f"xor: read both files in {time.time() - start:.1f} s")
    if base.dbu != respin.dbu:
        print(f"FAIL: {level}: database units differ, {base.dbu} against {respin.dbu} um")
        sys.exit(1)
    if respin_top.name != level:
        print(f"note: the top cells differ, {level} against {respin_top.name}")
    failures = 0

    # LAYER CHECK
    # A layer that the lists don't know can't be placed above or below M1, so it fails.
    listed = {(number, datatype): name for name, number, datatype, _ in BELOW_M1}
    base_layers = layer_set(base)
    respin_layers = layer_set(respin)
    for path, layers in ((args.base, base_layers), (args.respin, respin_layers)):
        for number, datatype in sorted(layers):
            if (number, datatype) not in listed and number not in METAL_STACK | MARKERS:
                print(f"FAIL: {level} {number}/{datatype}: in {path}, a layer that is not in the layer list")
                failures += 1

    compared = []
    for name, number, datatype, required in BELOW_M1:
        present = (number, datatype) in base_layers | respin_layers
        if present:
            compared.append((name, number, datatype))
        elif required:
            print(f"FAIL: {level} {number}/{datatype} {name}: missing from both files")
            failures += 1
        else:
            print(f"absent: {level} {number}/{datatype} {name}: in neither file")

    # POLYGONS
    # Both tops are read flat, tile by tile, and each tile's XOR is clipped to the tile, so a shape
    # across a tile edge is not counted twice.
    start = time.time()
    frame = base_top.bbox() + respin_top.bbox()
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.frame = frame.to_dtype(base.dbu)
    outputs = {}
    script = []
    for index, (name, number, datatype) in enumerate(compared):
        for side, layout, top in (("base", base, base_top), ("respin", respin, respin_top)):
            layer = layout.find_layer(number, datatype)
            if layer is None:
                layer = layout.layer(number, datatype)
            processor.input(f"{side}{index}", top.begin_shapes_rec(layer))
        outputs[index] = db.Region()
        processor.output(f"xor{index}", outputs[index])
        script.append(f"_output(xor{index}, base{index} ^ respin{index}, true)")
    processor.queue("; ".join(script))
    processor.execute("layer xor")
    print(f"xor: {len(compared)} layers in {time.time() - start:.1f} s with {args.threads} threads "
          f"and {args.tile:g} um tiles")

    # VERDICT BY LAYER
    start = time.time()
    differing = 0
    for index, (name, number, datatype) in enumerate(compared):
        difference = outputs[index].merged()
        text_difference = (text_marks(base, base_top, (number, datatype))
                           ^ text_marks(respin, respin_top, (number, datatype)))
        label = f"{level} {number}/{datatype} {name}"
        if difference.is_empty() and text_difference.is_empty():
            print(f"PASS: {label}: no difference")
            continue
        differing += 1
        failures += 1
        parts = []
        if not difference.is_empty():
            first = min((polygon.bbox() for polygon in difference.each()), key=lambda box: (box.bottom, box.left))
            count = difference.count()
            parts.append(f"{count} polygon{'s' if count > 1 else ''} of {difference.area() * base.dbu ** 2:.4f} um2, "
                         f"first at ({first.left * base.dbu:.3f}, {first.bottom * base.dbu:.3f})")
        if not text_difference.is_empty():
            first = min((polygon.bbox() for polygon in text_difference.each()), key=lambda box: (box.bottom, box.left))
            count = text_difference.count()
            parts.append(f"{count} label{'s' if count > 1 else ''}, first at "
                         f"({first.center().x * base.dbu:.3f}, {first.center().y * base.dbu:.3f})")
        print(f"FAIL: {label}: {', '.join(parts)}")
    print(f"xor: labels in {time.time() - start:.1f} s")

    print(f"layer xor {level}: {len(compared)} layers below M1 compared, {differing} differ, "
          f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
