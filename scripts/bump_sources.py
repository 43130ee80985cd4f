#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py
# Sign-off supply sources under the bump checkerboard
# ----------------------------------------------------------------------------

# Run with: openroad -python -exit scripts/bump_sources.py --odb DESIGN.odb --out FILE

import argparse
import sys

import odb

PITCH = 50.0
FIRST = 25.0
BUMP = 16.0
STEP = 2.0
LAYER = "M9"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_x1 = die.xMax() / dbu
    die_y1 = die.yMax() / dbu

    straps = {"VDD": [], "VSS": []}
    for name in straps:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"bump_sources: no net {name}")
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != LAYER:
                    continue
                straps[name].append((shape.xMin() / dbu, shape.yMin() / dbu,
                                     shape.xMax() / dbu, shape.yMax() / dbu))

    # VDD where the row and column indices add to an even number
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    row = 0
    while FIRST + row * PITCH + BUMP / 2 <= die_y1:
        column = 0
        while FIRST + column * PITCH + BUMP / 2 <= die_x1:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            centre_x = FIRST + column * PITCH
            centre_y = FIRST + row * PITCH
            square = (centre_x - BUMP / 2, centre_y - BUMP / 2, centre_x + BUMP / 2, centre_y + BUMP / 2)
            points = []
            for strap in straps[net]:
                x0 = max(strap[0], square[0])
                y0 = max(strap[1], square[1])
                x1 = min(strap[2], square[2])
                y1 = min(strap[3], square[3])
                if x1 - x0 <= 0 or y1 - y0 <= 0:
                    continue
                xs = [x0 + 0.5, (x0 + x1) / 2, x1 - 0.5]
                y = y0 + STEP / 2
                while y < y1:
                    points.extend((round(x, 3), round(y, 3)) for x in xs)
                    y += STEP
            if not points:
                sys.exit(f"bump_sources: {net} bump at {centre_x} {centre_y} lands on no {LAYER} strap")
            sources[net].extend(points)
            bumps[net] += 1
            column += 1
        row += 1

    with open(args.out, "w") as out:
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in sources[net])
            out.write(f"sources.{net} = [{entries}]\n")
    for net in ("VDD", "VSS"):
        print(f"{net}: {bumps[net]} bumps, {len(sources[net])} source points")


if __name__ == "__main__":
    main()
