# Floorplan and scan targets of a placed level
import argparse
import fnmatch
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["fbc_tile", "fbc_top"])
parser.add_argument("--odb", required=True)
parser.add_argument("--placed", help="placed database of the same run, when --odb is routed")
parser.add_argument("--flow", default="flow")
args = parser.parse_args()


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


block = read_block(args.odb)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
limits = tomllib.load(open(f"signoff/{args.level}.limits.toml", "rb"))

failures = []
lines = []
notes = 0


def judge(name, ok, figure):
    lines.append(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}")
    if not ok:
        failures.append(name)


def note(name, figure):
    global notes
    lines.append(f"note  {name}: {figure}")
    notes += 1


def um(value):
    return value / dbu


def um2(value):
    return value / dbu**2


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def flow_setting(path, name):
    text = open(path).read()
    match = re.search(rf"^{re.escape(name)}\s*\??=\s*(\S+)", text, re.M)
    if match is None:
        raise SystemExit(f"setting {name} not found in {path}")
    return match.group(1)


def flow_word(path, name, word):
    match = re.search(rf"^{re.escape(name)}\s*\??=(.*)$", open(path).read(), re.M)
    words = dict(item.split("=", 1) for item in match.group(1).split() if "=" in item) if match else {}
    if word not in words:
        raise SystemExit(f"setting {word} of {name} not found in {path}")
    return words[word]


def pin_side(bterm):
    box = bterm.getBBox()
    sides = []
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.yMin() <= die.yMin():
        sides.append("south")
    return sides


def signal_bterms():
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        yield bterm


# every pin placed, on a routing layer the level may use
top_layer = limits["routing"]["top_layer"]
unplaced = []
high = []
for bterm in signal_bterms():
    pins = bterm.getBPins()
    if not pins or pins[0].getPlacementStatus() == "NONE":
        unplaced.append(bterm.getName())
        continue
    for box in pins[0].getBoxes():
        if layer_number(box.getTechLayer().getName()) > layer_number(top_layer):
            high.append(bterm.getName())
judge("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:4]}")
judge(f"pins at or below {top_layer}", not high, f"{len(high)} above {high[:4]}")

# routing layers in the flow's settings
max_layer = flow_setting(f"{args.flow}/flow.mk" if args.level == "fbc_tile" else f"{args.flow}/top.mk",
                         f"{args.level}_MAX_LAYER")
judge("flow routing layer", max_layer == top_layer, f"{max_layer} against {top_layer}")

# supply straps up to the supply layer, and the supply pins on it
supply_layer = limits["routing"]["top_supply_layer"]
highest = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None:
                highest = max(highest, layer_number(layer.getName()))
judge("supply layer", highest == layer_number(supply_layer), f"M{highest} against {supply_layer}")

# taps
taps = [inst for inst in block.getInsts() if "TAPCELL" in inst.getMaster().getName()]
judge("well taps", len(taps) > 0, f"{len(taps)} taps")

# scan flops and chain ports
# The reset synchronizers clear asynchronously, and the kit has no scan flop with a clear.
off_chain = {"fbc_tile": [],
             "fbc_top": ["u_core_reset.u_sync.first_stage_reg", "u_core_reset.released_reg",
                         "u_apb_reset_sync.first_stage_reg", "apb_released_reg"]}[args.level]
registers = [inst for inst in block.getInsts() if re.match(r"(SDF|DFF)", inst.getMaster().getName())]
plain = sorted(inst.getName() for inst in registers if not inst.getMaster().getName().startswith("SDF"))
unexpected = [name for name in plain if name not in off_chain]
judge("scan flops", registers and not unexpected and plain == sorted(off_chain),
      f"{len(registers)} flops, {len(plain)} without scan ({len(unexpected)} not listed) {(unexpected or plain)[:4]}")
flops = [inst for inst in registers if inst.getMaster().getName().startswith("SDF")]
def buffers_from_port(net, port):
    """Buffers between a net and the port that drives it through repair buffers alone, or None.
    The walk ends at a net seen before, so a loop of buffers is no path (run p17's scan_en reaches
    some flops through 64 buffers, past the 64 hops that an earlier bound allowed)."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return len(seen) - 1
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


loose = []
depth = 0
for inst in flops:
    enable = inst.findITerm("SE")
    buffers = None if enable is None else buffers_from_port(enable.getNet(), "scan_en")
    if buffers is None:
        loose.append(inst.getName())
    else:
        depth = max(depth, buffers)
judge("scan enable", not loose, f"{len(loose)} scan flops off scan_en {loose[:3]}")
note("scan enable depth", f"at most {depth} buffers from scan_en to a scan flop")
chains = {"fbc_tile": 2, "fbc_top": 16}[args.level]
ports_in = [b for b in block.getBTerms() if fnmatch.fnmatch(b.getName(), "scan_in*")]
ports_out = [b for b in block.getBTerms() if fnmatch.fnmatch(b.getName(), "scan_out*")]
judge("scan chain ports", len(ports_in) == chains and len(ports_out) == chains,
      f"{len(ports_in)} in, {len(ports_out)} out, against {chains}")


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def outline(source):
    box = source.getDieArea()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def inside(region, box):
    return (region.xMin() <= box.xMin() and box.xMax() <= region.xMax()
            and region.yMin() <= box.yMin() and box.yMax() <= region.yMax())


def is_routed(candidate):
    return any(net.getWire() is not None for net in candidate.getNets())


def is_logic(master):
    return master.getType().startswith("CORE") and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP")


def overlap(box, region):
    dx = min(box.xMax(), region.xMax()) - max(box.xMin(), region.xMin())
    dy = min(box.yMax(), region.yMax()) - max(box.yMin(), region.yMin())
    return max(dx, 0) * max(dy, 0)


def logic_cells(source, region):
    cells = {}
    for inst in source.getInsts():
        if not is_logic(inst.getMaster()):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if region.xMin() <= x < region.xMax() and region.yMin() <= y < region.yMax():
            cells[inst.getName()] = inst.getMaster()
    return cells


def cell_area(cells):
    return sum(master.getWidth() * master.getHeight() for master in cells.values())


def density(source, region):
    # The floorplan cut the rows at every macro's halo, so the rows inside the region are its core area
    # less macros and halos. Taps, fill and decap are placed by rule and are not counted as cells.
    free = sum(overlap(row.getBBox(), region) for row in source.getRows())
    cells = logic_cells(source, region)
    return cell_area(cells) / free if free else 0.0, cells, free


# placed and routed databases
# Utilization is judged on a placed database: detailed placement after repair in the final check, and
# global placement in CI, which lacks only the repair. A routed database of the same run is reported
# beside it, because the clock tree and hold repair grow it.
routed = block if is_routed(block) else None
placed = None
if args.placed:
    placed = read_block(args.placed)
elif routed is None:
    placed = block
if placed is None:
    judge("placed database", False, f"{args.odb} is routed and no --placed database was given")
else:
    loose = [inst.getName() for inst in placed.getInsts() if is_logic(inst.getMaster()) and not inst.isPlaced()]
    wired = is_routed(placed)
    judge("placed database", not loose and not wired,
          f"{args.placed or args.odb}, " + (f"{len(loose)} cells unplaced {loose[:3]}" if loose else "every cell placed")
          + (", routed" if wired else ""))
    if loose or wired:
        placed = None
    elif routed is not None:
        same = (outline(placed) == outline(routed)
                and sum(1 for inst in placed.getInsts() if routed.findInst(inst.getName()))
                >= 0.99 * len(list(placed.getInsts())))
        judge("placed and routed of one run", same, f"outline {um(placed.getDieArea().dx()):.3f} x "
              f"{um(placed.getDieArea().dy()):.3f} um placed, {um(die.dx()):.3f} x {um(die.dy()):.3f} um routed")
        if not same:
            placed = None


def growth(before, after):
    # added cells by the stage that adds them, from OpenROAD's names
    groups = {"hold buffers": 0, "clock tree cells": 0, "other added cells": 0}
    areas = dict.fromkeys(groups, 0)
    for name, master in after.items():
        if name in before:
            continue
        leaf = name.split("/")[-1]
        group = ("hold buffers" if leaf.startswith("hold") else
                 "clock tree cells" if leaf.startswith(("clk", "delaybuf")) else "other added cells")
        groups[group] += 1
        areas[group] += master.getWidth() * master.getHeight()
    resized = sum(master.getWidth() * master.getHeight() - before[name].getWidth() * before[name].getHeight()
                  for name, master in after.items() if name in before)
    removed = [name for name in before if name not in after]
    parts = [f"{count:,} {group} {um2(areas[group]):.0f} um2" for group, count in groups.items() if count]
    parts.append(f"resized {um2(resized):+.0f} um2")
    if removed:
        parts.append(f"{len(removed)} removed")
    return ", ".join(parts)


def judge_utilization(name, region, low, high, rule, extra=""):
    if placed is None:
        return
    value, cells, free = density(placed, region)
    judge(f"{name} utilization", low <= value <= high,
          f"{100 * value:.1f}% placed ({um2(cell_area(cells)):.0f} um2 of cells on "
          f"{um2(free):.0f} um2 of free rows{extra}) against {rule}")
    if routed is not None:
        value_routed, cells_routed, _ = density(routed, region)
        note(f"{name} utilization routed", f"{100 * value_routed:.1f}% ({100 * (value_routed - value):+.1f} points: "
             f"{growth(cells, cells_routed)})")


# utilization targets of the specification, and the flow's settings for them
TARGETS = {"fbc_tile": 0.58, "fbc_top": 0.52}
setting = flow_word(f"{args.flow}/flow.mk" if args.level == "fbc_tile" else f"{args.flow}/top.mk",
                    f"{args.level}_FLOORPLAN_SETTINGS" if args.level == "fbc_tile" else f"{args.level}_FLOORPLAN",
                    "UTILIZATION")
judge("flow utilization setting", float(setting) == TARGETS[args.level],
      f"{setting} against {TARGETS[args.level]}")

if args.level == "fbc_tile":
    # The outline is drawn at the target from the synthesized area, so the placed tile is held within
    # 1.5 points of it on both sides. Port buffers and repair add a few tenths of a point.
    target = TARGETS["fbc_tile"]
    judge_utilization("tile", block.getCoreArea(), target - 0.015, target + 0.015,
                      f"{100 * target:.0f}% within 1.5 points")

    # every signal pin on the inner (east) edge
    off_edge = [b.getName() for b in signal_bterms() if pin_side(b) != ["east"]]
    judge("pins on the east edge", not off_edge, f"{len(off_edge)} elsewhere {off_edge[:4]}")

else:
    # outline of an 8:1 strip
    aspect = die.dx() / die.dy()
    judge("outline 8:1", 7.6 <= aspect <= 8.4, f"{um(die.dx()):.1f} x {um(die.dy()):.1f} um, {aspect:.2f}:1")

    # tiles in one row, west R0 and east MY
    order = ["u_tile_w3", "u_tile_w2", "u_tile_w1", "u_tile_w0", "u_tile_e0", "u_tile_e1", "u_tile_e2", "u_tile_e3"]
    tiles = [block.findInst(name) for name in order]
    missing = [name for name, inst in zip(order, tiles) if inst is None]
    judge("tiles present", not missing, f"missing {missing}")
    if missing:
        tiles = []
    xs = [inst.getBBox().xMin() for inst in tiles]
    judge("tiles in order", xs == sorted(xs), "west to east " + " ".join(f"{um(x):.1f}" for x in xs))
    rows = {inst.getBBox().yMin() for inst in tiles}
    judge("tiles in one row", len(rows) == 1, f"{len(rows)} distinct rows")
    wrong = [inst.getName() for inst in tiles
             if inst.getOrient() != ("R0" if "_w" in inst.getName() else "MY")]
    judge("tile orientation", not wrong, f"wrong {wrong}")

    # plain channels between neighbours and to the center
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    judge("SRAM count", len(srams) == 8, f"{len(srams)} SRAMs")
    if tiles and srams:
        gaps = [um(tiles[i + 1].getBBox().xMin() - tiles[i].getBBox().xMax()) for i in (0, 1, 2, 4, 5, 6)]
        center_west = tiles[3].getBBox().xMax()
        center_east = tiles[4].getBBox().xMin()
        judge("channels between tiles", all(0 < gap <= 12.0 for gap in gaps),
              " ".join(f"{gap:.2f}" for gap in gaps) + " um")
        center = odb.Rect(center_west, die.yMin(), center_east, die.yMax())
        outside = [s.getName() for s in srams if not inside(center, rect(s.getBBox()))]
        judge("SRAMs in the center", not outside, f"outside {outside}")

        # The center starts one channel (as wide as its neighbours) inside each inner tile. It is sized with
        # the SRAMs counted as cells at the target, so its density reads lower and only an excess is judged.
        core = block.getCoreArea()
        west_channel = tiles[3].getBBox().xMin() - tiles[2].getBBox().xMax()
        east_channel = tiles[5].getBBox().xMin() - tiles[4].getBBox().xMax()
        region = odb.Rect(center_west + west_channel, core.yMin(), center_east - east_channel, core.yMax())
        sram_area = sum(s.getMaster().getWidth() * s.getMaster().getHeight() for s in srams)
        counted = (cell_area(logic_cells(placed, region)) + sram_area) / region.area() if placed is not None else 0.0
        judge_utilization("center", region, 0.0, TARGETS["fbc_top"], f"at most {100 * TARGETS['fbc_top']:.0f}%",
                          f", {100 * counted:.1f}% with the SRAMs counted as cells")
        orients = sorted(str(s.getOrient()) for s in srams)
        judge("SRAM orientation", set(orients) <= {"R0", "MY"} and orients.count("MY") == 4,
              " ".join(orients))

    # pin sides by interface
    expected = {"pix_*": "north", "smp_*": "north", "enc_axi_*": "south", "dec_axi_*": "south",
                "clk": "south", "rst_n": "south", "apb_*": "east", "pclk": "east", "presetn": "east",
                "scan_*": "east", "test_mode": "east"}
    misplaced = []
    for bterm in signal_bterms():
        for pattern, side in expected.items():
            if fnmatch.fnmatch(bterm.getName(), pattern):
                if side not in pin_side(bterm):
                    misplaced.append(bterm.getName())
                break
        else:
            misplaced.append(bterm.getName())
    judge("pin sides", not misplaced, f"{len(misplaced)} misplaced {misplaced[:4]}")

print("\n".join(lines))
print(f"{len(lines) - notes - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
