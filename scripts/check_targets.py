# Vt mix and summed IR drop of both levels
import argparse
import json
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="the tile's database")
parser.add_argument("--top", required=True, help="the top's database")
parser.add_argument("--reports", nargs=2, required=True, help="signoff report.json of the tile and of the top")
args = parser.parse_args()

SLVT_PCT = 32.0
IR_DROP_PCT = 3.0
failures = []


def judge(name, ok, figure):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}")
    if not ok:
        failures.append(name)


def read_block(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# standard cells by flavor, fill and taps aside
def count_cells(block):
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE":
            continue
        cells += 1
        slvt += master.getName().endswith("_SL")
    return cells, slvt


tile = count_cells(read_block(args.tile))
top_block = read_block(args.top)
top = count_cells(top_block)
copies = sum(1 for inst in top_block.getInsts() if inst.getMaster().getName() == "fbc_tile")
if copies != 8:
    sys.exit(f"FAIL: the top holds {copies} tiles")
whole = (top[0] + copies * tile[0], top[1] + copies * tile[1])

# SLVT share
for name, (cells, slvt) in [("fbc_tile", tile), ("fbc_top", top), ("whole macro", whole)]:
    share = 100.0 * slvt / cells
    judge(f"SLVT share, {name}", share <= SLVT_PCT, f"{slvt} of {cells} cells, {share:.1f}% against {SLVT_PCT:.0f}%")

# IR drop of the two levels added
drops = []
for path in args.reports:
    try:
        figures = json.load(open(path))["figures"]
        drops.append(float(figures["ir_drop_pct"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: no ir_drop_pct in {path} ({error!r})")
judge("IR drop, tile and top", sum(drops) <= IR_DROP_PCT,
      f"{drops[0]:.2f}% + {drops[1]:.2f}% = {sum(drops):.2f}% against {IR_DROP_PCT:.0f}%")

if failures:
    sys.exit(f"FAIL: {', '.join(failures)}")
print("TARGETS PASS")
