#!/usr/bin/env python3
import argparse
import os
import sys

import odb

PAD_UM = 16.0
POINT_STEP_UM = 8.0


def straps(block, net_name, layer):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bumps: no net {net_name}")
    boxes = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == layer:
                boxes.append([value / block.getDbUnitsPerMicron() for value in
                              (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())])
    if not boxes:
        sys.exit(f"bumps: {net_name} has no {layer} straps")
    return boxes


def main():
    parser = argparse.ArgumentParser(
        description="Print the bump feed points of the top's supply nets as signoff power sources.")
    parser.add_argument("--odb", required=True, help="a database of the top with its grid")
    parser.add_argument("--pitch", type=float, default=45.0, help="distance between bumps of one rail, um")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"bumps: missing {args.odb}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"bumps: cannot read {args.odb}")
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / um, die.yMax() / um

    # BUMP ARRAY
    # Each rail's bumps stand on a square grid of the pitch, centred on the die, and the other rail's bumps sit
    # at the centres of its squares.
    pitch = args.pitch
    columns = int((width - PAD_UM) // pitch) + 1
    rows = int((height - PAD_UM) // pitch) + 1
    first_x = (width - (columns - 1) * pitch) / 2
    first_y = (height - (rows - 1) * pitch) / 2
    bumps = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            bumps["VDD"].append((first_x + column * pitch, first_y + row * pitch))
    for row in range(rows - 1):
        for column in range(columns - 1):
            bumps["VSS"].append((first_x + (column + 0.5) * pitch, first_y + (row + 0.5) * pitch))

    # FEED POINTS
    # A pad feeds every strap of its net that it covers, at points 8 um apart along the strap.
    print(f"# {len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps of {PAD_UM:g} um, {pitch:g} um apart on each rail, "
          f"written by flow/hsr_top/bumps.py")
    for net in ("VDD", "VSS"):
        points = []
        boxes = straps(block, net, args.layer)
        for x, y in bumps[net]:
            half = PAD_UM / 2
            for x0, y0, x1, y1 in boxes:
                vertical = (y1 - y0) > (x1 - x0)
                if vertical and x0 < x + half and x1 > x - half:
                    along = [y - half + POINT_STEP_UM / 2 + step * POINT_STEP_UM for step in range(int(PAD_UM / POINT_STEP_UM))]
                    points += [((x0 + x1) / 2, value) for value in along if y0 <= value <= y1]
                elif not vertical and y0 < y + half and y1 > y - half:
                    along = [x - half + POINT_STEP_UM / 2 + step * POINT_STEP_UM for step in range(int(PAD_UM / POINT_STEP_UM))]
                    points += [(value, (y0 + y1) / 2) for value in along if x0 <= value <= x1]
        if not points:
            sys.exit(f"bumps: no feed point on {net}")
        entries = [f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points]
        lines = [", ".join(entries[start:start + 5]) for start in range(0, len(entries), 5)]
        print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")


main()
