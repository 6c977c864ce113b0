# Feed points of the tile's own IR analysis, in the tile's frame: wherever one of the top's M8
# straps crosses one of the tile's M5 supply pins, as tile u_tile_w0 is placed in the top.
# Usage: openroad -python -exit scripts/tile_power_sources.py TOP_PDN_ODB [TILE_ODB]
# It prints the sources of signoff/fbc_tile.toml's [power] table. With TILE_ODB, the strap pins are
# taken from the tile's own database instead of the master that the top was built with.
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

tile = block.findInst("u_tile_w0")
if tile is None or tile.getOrient() != "R0":
    sys.exit("tile_power_sources: u_tile_w0 missing or not R0")
tile_x, tile_y = tile.getLocation()
master = tile.getMaster()

tile_block = None
if len(sys.argv) > 2:
    tile_db = odb.dbDatabase.create()
    odb.read_db(tile_db, sys.argv[2])
    tile_block = tile_db.getChip().getBlock()

for net_name in ("VDD", "VSS"):
    # M5 pins of the tile, as x ranges
    boxes = []
    if tile_block is None:
        for mpin in master.findMTerm(net_name).getMPins():
            boxes += mpin.getGeometry()
    else:
        for bpin in tile_block.findBTerm(net_name).getBPins():
            boxes += bpin.getBoxes()
    straps = [((box.xMin() + box.xMax()) // 2, box.yMin(), box.yMax())
              for box in boxes if box.getTechLayer().getName() == "M5"]

    # M8 straps of the top over the tile, as y centres
    rows = set()
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M8":
                continue
            y = (box.yMin() + box.yMax()) // 2
            if box.xMin() <= tile_x and box.xMax() >= tile_x + master.getWidth():
                if tile_y <= y <= tile_y + master.getHeight():
                    rows.add(y - tile_y)

    points = [(x, y) for y in sorted(rows) for x, low, high in sorted(straps) if low <= y <= high]
    if not points:
        sys.exit(f"tile_power_sources: no crossings on {net_name}")
    cells = [f'["M5", {x / dbu:.3f}, {y / dbu:.3f}]' for x, y in points]
    print(f"sources.{net_name} = [")
    for start in range(0, len(cells), 4):
        print("  " + ", ".join(cells[start:start + 4]) + ",")
    print("]")
