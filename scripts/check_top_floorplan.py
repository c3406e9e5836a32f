import argparse
import os
import sys

import odb

NOTCH_SHARE = (1 / 6 - 0.025, 1 / 6 + 0.025)   # of the bounding box
NOTCH_CENTRE_TOLERANCE = 0.05                  # of the height, from the middle of the east edge
MAX_CHANNEL_UM = 12.0
MARGIN_UM = (8.0, 12.0)                        # partitions from the north and south edges
ORIENTATIONS = {"u_part0": "R0", "u_part1": "MY", "u_part2": "MX", "u_part3": "R180"}
PLACES = {"u_part0": ("west", "north"), "u_part1": ("east", "north"),
          "u_part2": ("west", "south"), "u_part3": ("east", "south")}
TOP_SIGNAL_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
WEST_PREFIXES = ("l2_", "cfg_", "scan_")
WEST_PORTS = {"clk", "clk_cfg", "rst_n", "rst_cfg_n"}


def load(args):
    db = odb.dbDatabase.create()
    if args.design.endswith(".odb"):
        odb.read_db(db, args.design)
    else:
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(kit, "asap7_tech_1x_201209.lef"))
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.design)
    block = db.getChip().getBlock()
    return db, block


def layer_number(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("design")
    args = parser.parse_args()
    db, block = load(args)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    # OUTLINE AND NOTCH
    points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    die = block.getDieArea()
    box_area = die.dx() * die.dy()
    area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
    share = (box_area - area) / box_area
    check("notch_share", NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1],
          f"{100 * share:.1f} % of the bounding box, target {100 / 6:.1f} %")

    inner = [(x, y) for x, y in points if x not in (die.xMin(), die.xMax())]
    if len(inner) == 2 and len(points) == 8:
        notch_west = inner[0][0] / dbu
        notch_low, notch_high = sorted(y / dbu for _, y in inner)
        offset = abs((notch_low + notch_high) / 2 - (die.yMin() + die.yMax()) / 2 / dbu)
        check("notch_place", offset <= NOTCH_CENTRE_TOLERANCE * die.dy() / dbu,
              f"x = {notch_west:.1f} to the east edge, y = {notch_low:.1f} to {notch_high:.1f}, "
              f"{offset:.1f} um off the middle")
    else:
        notch_west = notch_low = notch_high = None
        check("notch_place", False, f"the die is not a box with one notch in its east edge ({len(points)} corners)")

    # PARTITIONS
    parts = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "l1d_part":
            parts[inst.getName()] = inst
    check("partitions", sorted(parts) == sorted(ORIENTATIONS), f"found {', '.join(sorted(parts)) or 'none'}")

    boxes = {name: inst.getBBox() for name, inst in parts.items()}
    for name, want in ORIENTATIONS.items():
        if name not in parts:
            continue
        orient = parts[name].getOrient()
        check(f"orientation/{name}", orient == want, f"{orient}, target {want}")
        box = boxes[name]
        column, row = PLACES[name]
        west = (box.xMin() + box.xMax()) / 2 < (die.xMin() + die.xMax()) / 2
        north = (box.yMin() + box.yMax()) / 2 > (die.yMin() + die.yMax()) / 2
        check(f"place/{name}", west == (column == "west") and north == (row == "north"),
              f"centre ({(box.xMin() + box.xMax()) / 2 / dbu:.1f}, {(box.yMin() + box.yMax()) / 2 / dbu:.1f})"
              f", target {row}-{column}")
        margin = (die.yMax() - box.yMax()) / dbu if north else (box.yMin() - die.yMin()) / dbu
        check(f"margin/{name}", MARGIN_UM[0] <= margin <= MARGIN_UM[1],
              f"{margin:.2f} um from the {'north' if north else 'south'} edge")

    # A partition pin that misses the top's tracks of its layer cannot be reached legally.
    for name, inst in sorted(parts.items()):
        off = 0
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
            grid = block.findTrackGrid(layer)
            box = iterm.getBBox()
            if grid is None:
                off += 1
            elif layer.getDirection() == "VERTICAL":
                origin, _, pitch = grid.getGridPatternX(0)
                centre = (box.xMin() + box.xMax()) // 2
            else:
                origin, _, pitch = grid.getGridPatternY(0)
                centre = (box.yMin() + box.yMax()) // 2
            if grid is not None:
                off += (centre - origin) % pitch != 0
        check(f"pins_on_track/{name}", off == 0, f"{off} pins off the top's tracks")

    for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
        if west in boxes and east in boxes:
            channel = (boxes[east].xMin() - boxes[west].xMax()) / dbu
            check(f"channel/{west}-{east}", 0 < channel <= MAX_CHANNEL_UM,
                  f"{channel:.3f} um, at most {MAX_CHANNEL_UM}")

    # KEEP-OUT OF THE NOTCH
    if notch_west is not None:
        def in_notch(box):
            return (box.xMax() > notch_west * dbu and box.xMin() < die.xMax()
                    and box.yMax() > notch_low * dbu and box.yMin() < notch_high * dbu)

        inside = [inst.getName() for inst in block.getInsts() if in_notch(inst.getBBox())]
        inside += [f"row {row.getName()}" for row in block.getRows() if in_notch(row.getBBox())]
        for net in block.getNets():
            for swire in net.getSWires():
                inside += [f"{net.getName()} wire" for wire in swire.getWires() if in_notch(wire)]
        check("notch_keepout", not inside, f"{len(inside)} objects in the notch {inside[:5]}")

    # PIN SIDES
    wrong = []
    top_level = layer_number(tech, TOP_SIGNAL_LAYER)
    high_pins = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    high_pins.append(name)
                x = (box.xMin() + box.xMax()) / 2 / dbu
                y = (box.yMin() + box.yMax()) / 2 / dbu
                if name.startswith("core") and name[4:5].isdigit():
                    part = boxes.get(f"u_part{name[4]}")
                    edge = die.yMax() if name[4] in "01" else die.yMin()
                    side_ok = (abs(y - edge / dbu) < 1 and part is not None
                               and part.xMin() / dbu <= x <= part.xMax() / dbu)
                elif name.startswith("dma_"):
                    side_ok = (notch_west is not None and notch_low <= y <= notch_high
                               and abs(x - notch_west) < 1)
                elif name.startswith(WEST_PREFIXES) or name in WEST_PORTS:
                    side_ok = abs(x - die.xMin() / dbu) < 1
                else:
                    side_ok = False
                if not side_ok:
                    wrong.append(f"{name} ({x:.1f}, {y:.1f})")
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
    check("pin_sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:5]}")

    # LAYERS
    check("pin_layers", not high_pins, f"{len(high_pins)} pins above {TOP_SIGNAL_LAYER} {high_pins[:5]}")
    high_wires = set()
    shape_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                 odb.dbWireDecoder.VWIRE)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        op = decoder.next()
        while op != odb.dbWireDecoder.END_DECODE:
            if op in shape_ops and decoder.getLayer().getRoutingLevel() > top_level:
                high_wires.add(net.getName())
            op = decoder.next()
    check("signal_layers", not high_wires, f"{len(high_wires)} signal nets above {TOP_SIGNAL_LAYER}")
    setting = tech.findRoutingLayer(block.getMaxRoutingLayer())
    check("routing_setting", setting is not None and setting.getRoutingLevel() <= top_level,
          f"maximum routing layer {setting.getName() if setting else 'not set'}")

    supply_top = 0
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        levels = [wire.getTechLayer().getRoutingLevel()
                  for swire in (net.getSWires() if net else []) for wire in swire.getWires()
                  if not wire.isVia()]
        level = max(levels, default=0)
        supply_top = max(supply_top, level)
        check(f"supply_layers/{name}", level == layer_number(tech, TOP_SUPPLY_LAYER),
              f"top supply layer {tech.findRoutingLayer(level).getName() if level else 'none'}, "
              f"target {TOP_SUPPLY_LAYER}")

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


sys.exit(main())
