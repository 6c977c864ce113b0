# Pin table of a level from its final database: each signal pin with its edge, layer and center
# (um), and each supply pin with its layer and the span of its shapes. Written for the integration
# notes; run by 'make pin-tables'.
import argparse
import collections
import csv
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def edge(box):
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    side, gap = min(gaps.items(), key=lambda item: item[1])
    if gap > 0:
        raise SystemExit(f"pin_table: a pin shape at ({box.xMin() / dbu}, {box.yMin() / dbu}) does not touch the die edge")
    return side


def bit_key(name):
    match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


rows = []
supplies = collections.defaultdict(list)
for bterm in block.getBTerms():
    name = bterm.getName().replace("\\", "")
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        raise SystemExit(f"pin_table: {name} has no pin shape")
    if bterm.getSigType() in ("POWER", "GROUND"):
        supplies[name] += boxes
        continue
    if len(boxes) != 1:
        raise SystemExit(f"pin_table: {name} has {len(boxes)} shapes, expected one")
    box = boxes[0]
    rows.append([name, bterm.getIoType().lower(), edge(box), box.getTechLayer().getName(),
                 f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}", f"{(box.yMin() + box.yMax()) / 2 / dbu:.3f}"])
rows.sort(key=lambda row: bit_key(row[0]))
if not rows:
    raise SystemExit("pin_table: no signal pins")

with open(args.out, "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
    writer.writerows(rows)
    for name, boxes in sorted(supplies.items()):
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        writer.writerow([name, "supply", f"{len(boxes)} shapes", "/".join(layers),
                         f"{min(b.xMin() for b in boxes) / dbu:.3f}-{max(b.xMax() for b in boxes) / dbu:.3f}",
                         f"{min(b.yMin() for b in boxes) / dbu:.3f}-{max(b.yMax() for b in boxes) / dbu:.3f}"])
print(f"pin_table: {len(rows)} signal pins, {len(supplies)} supply nets -> {args.out}")
