# Tile pins on the east edge, in the order of the data flow
import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
layer = db.getTech().findLayer("M4")


def bits(name):
    found = [term for term in block.getBTerms() if re.fullmatch(rf"{name}(\[\d+\])?", term.getName())]
    return sorted(found, key=lambda term: -int(re.search(r"\[(\d+)\]", term.getName() + "[0]").group(1)))


# North to south: the broadcast and the controls come in above the clock, the results leave below.
order = []
for name in ["bcast_row", "bcast_tag", "cand_id", "stall", "rst", "scan_en", "test_mode", "scan_in",
             "clk",
             "scan_out", "res_valid", "res_error", "res_code"]:
    order += bits(name)
missing = {term.getName() for term in block.getBTerms()} - {term.getName() for term in order}
if missing:
    raise SystemExit(f"pins.py: no place for {sorted(missing)}")

# Pins sit on every sixth M4 track (0.288 um), centred on the edge.
track = round(0.048 * dbu)
offset = round(0.012 * dbu)
half_width = round(0.012 * dbu)
depth = round(0.24 * dbu)
pitch = 6 * track
outline = block.getDieArea()
first = outline.yMax() // 2 + (len(order) - 1) * pitch // 2
first -= (first - offset) % track
for index, term in enumerate(order):
    y = first - index * pitch
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, outline.xMax() - depth, y - half_width, outline.xMax(), y + half_width)
    pin.setPlacementStatus("FIRM")

print(f"{len(order)} pins on M4 from y = {first / dbu:.3f} to {(first - (len(order) - 1) * pitch) / dbu:.3f} um")
odb.write_db(db, os.environ["OUTPUT"])
