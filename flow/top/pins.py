# fbc_top pin placement
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
design.evalTclString("suppress_message PPL 70")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# Center region between the two inner tiles, less a channel on each side
channel = (block.findInst("u_tile_w0").getBBox().xMin() - block.findInst("u_tile_w1").getBBox().xMax()) / dbu
center_x0 = block.findInst("u_tile_w0").getBBox().xMax() / dbu + channel
center_x1 = block.findInst("u_tile_e0").getBBox().xMin() / dbu - channel
center_middle = (center_x0 + center_x1) / 2


def bit_key(bterm):
    name = bterm.getName().replace("\\", "")
    match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def ports(*patterns):
    # Ports in the order of the patterns, each bus from bit 0 up
    found = []
    for pattern in patterns:
        group = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bit_key(bterm)[0])]
        found += sorted((bterm for bterm in group if bterm not in found), key=bit_key)
    return found


def spread(bterms, side, start, end, layer):
    # Evenly over [start, end] um along one edge
    step = (end - start) / len(bterms)
    for index, bterm in enumerate(bterms):
        along = start + (index + 0.5) * step
        if side == "north":
            x, y = along, die.yMax() / dbu
        elif side == "south":
            x, y = along, die.yMin() / dbu
        else:
            x, y = die.xMax() / dbu, along
        design.evalTclString(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer}"
                             f" -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    placed[side] = placed.get(side, 0) + len(bterms)


def halves(bterms, name):
    # Data bits 63:0 west of the controls and 127:64 east of them
    low = [b for b in bterms if bit_key(b)[0] == name and bit_key(b)[1] < 64]
    high = [b for b in bterms if bit_key(b)[0] == name and bit_key(b)[1] >= 64]
    return low + [b for b in bterms if bit_key(b)[0] != name] + high


margin = 2.0
placed = {}

# North: pixel input and sampler
pixel = halves(ports("pix_data", "pix_valid", "pix_last", "pix_ready"), "pix_data")
spread(pixel, "north", center_x0 + margin, center_middle - margin, "M5")
sampler = halves(ports("smp_data", "smp_valid", "smp_ready", "smp_last"), "smp_data")
spread(sampler, "north", center_middle + margin, center_x1 - margin, "M5")

# South: code write, core clock and reset, code read
code_write = ports(r"enc_axi_aw.*", r"enc_axi_w.*", r"enc_axi_b.*")
spread(code_write, "south", center_x0 + margin, center_middle - margin, "M5")
spread(ports("rst_n", "clk"), "south", center_middle - margin, center_middle + margin, "M5")
code_read = ports(r"dec_axi_ar.*", r"dec_axi_r.*")
spread(code_read, "south", center_middle + margin, center_x1 - margin, "M5")

# East: registers above, test below
east = ports(r"apb_p.*", "pclk", "presetn", "scan_en", "test_mode", "scan_in", "scan_out")
east.reverse()
spread(east, "east", core.yMin() / dbu + margin, core.yMax() / dbu - margin, "M6")

missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED") and bterm.getSigType() not in ("POWER", "GROUND")]
if missing or sum(placed.values()) != len(block.getBTerms()):
    raise SystemExit(f"pins: {len(missing)} ports left unplaced: {missing[:8]}")
print("pins: " + ", ".join(f"{count} pins on the {side} edge" for side, count in placed.items()))
odb.write_db(design.getDb(), os.environ["OUTPUT"])
