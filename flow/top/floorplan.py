# fbc_top floorplan: outline, tiles, SRAMs and rows
import math
import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_DIR']}/common/setup.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(microns, grid):
    return math.floor(microns / grid + 1e-9) * grid


def macros_of(master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


# Grid of the kit
row_height = 0.270
site_width = 0.054
track = 0.048
margin = 4 * row_height

tiles = {inst.getName(): inst for inst in macros_of("fbc_tile")}
rams = macros_of("fakeram_256x64")
tile_master = next(iter(tiles.values())).getMaster()
ram_master = rams[0].getMaster()
tile_width = tile_master.getWidth() / dbu
tile_height = tile_master.getHeight() / dbu
ram_width = ram_master.getWidth() / dbu
ram_height = ram_master.getHeight() / dbu

# Outline
# The strip is exactly 8:1, so the center is what the eight tiles and eight channels leave of the
# core width:  center = 8 (core_height + 2 margin) - 2 margin - 8 tile_width - 8 channel.
# The core height is the larger of the tile's height (plus a track for snapping) and the height at
# which the center holds the SRAMs and the top's cells, with an allowance for repair buffers, at
# the target utilization. The second one gives a quadratic in the core height.
# A channel is a whole number of sites, so no gap between snapped tiles comes out wider than the setting.
channel = snap(float(os.environ["CHANNEL_WIDTH"]), site_width)
pin_channel = float(os.environ["SRAM_CHANNEL_WIDTH"])
utilization = float(os.environ["UTILIZATION"])
growth = float(os.environ["REPAIR_GROWTH"])
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE") / dbu**2
center_need = (len(rams) * ram_width * ram_height + growth * cell_area) / utilization
offset = 14 * margin - 8 * tile_width - 8 * channel
height_for_center = (-offset + math.sqrt(offset**2 + 32 * center_need)) / 16
core_height = math.ceil(max(tile_height + track, height_for_center) / row_height) * row_height
die_height = core_height + 2 * margin
die_width = 8 * die_height
core_width = die_width - 2 * margin
center_width = core_width - 8 * tile_width - 8 * channel
core_x0, core_y0 = margin, margin
core_x1, core_y1 = margin + core_width, margin + core_height
print(f"floorplan: top cells {cell_area:.0f} um2, center needs {center_need:.0f} um2,"
      f" core height {core_height:.2f} um ({height_for_center:.2f} for the center)")

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}} -site asap7sc7p5t")
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(snap(x, site_width)), to_dbu(snap(y, track)))
    inst.setPlacementStatus("FIRM")


# Tiles
# West tiles keep R0 and east tiles are mirrored, so every tile's pin edge faces the center. They
# stand on the south edge of the core, which leaves the rows above them for repeaters.
tile_y = math.ceil(core_y0 / track) * track
x = core_x0
for name in ("u_tile_w3", "u_tile_w2", "u_tile_w1", "u_tile_w0"):
    place(tiles[name], x, tile_y, "R0")
    x += tile_width + channel
center_x0 = x
center_x1 = center_x0 + center_width
center_middle = (center_x0 + center_x1) / 2
x = center_x1 + channel
for name in ("u_tile_e0", "u_tile_e1", "u_tile_e2", "u_tile_e3"):
    place(tiles[name], x, tile_y, "MY")
    x += tile_width + channel


# SRAMs
# The decoded-tile buffer is the four macros under the decoder. In each buffer the low halves
# (bits 63:0) stand west and the high halves east, with their pin edges facing across the logic
# channel, and slot 0 above slot 1.
def role(inst):
    name = inst.getName().replace("\\", "")
    buffer = "decoded" if name.startswith("u_decoder.") else "input"
    # slot 0 is g_slot[0] in the decoder and pair A in the input buffer
    match = re.search(r"g_slot\[(\d)\]|u_sram_([ab])_", name)
    if match is None:
        sys.exit(f"floorplan: no slot in the SRAM name {name}")
    slot = int(match.group(1)) if match.group(1) else "ab".index(match.group(2))
    half = "high" if "high" in name else "low"
    return buffer, slot, half


by_role = {role(inst): inst for inst in rams}
if len(by_role) != 8:
    sys.exit(f"floorplan: expected eight SRAM roles, found {sorted(by_role)}")

pair_width = 2 * ram_width + pin_channel
if core_height >= 90.0:
    # Two columns of two stacked macros per buffer, centered in its half of the center. The lower
    # macro's M4 obstruction is wide metal, which needs 0.072 um to any other M4 shape, and the upper
    # macro's read_data[0] pin lies 0.048 um above its bottom edge: abutted, each pair left one M4
    # spacing marker that detailed routing could not clear (run p10). A gap of ten M4 tracks keeps
    # both macros' pins on the track grid.
    ram_gap = 10 * 0.048
    ram_y = core_y0 + (core_height - 2 * ram_height - ram_gap) / 2
    for buffer, half_x0 in (("input", center_x0), ("decoded", center_middle)):
        pair_x0 = half_x0 + (center_width / 2 - pair_width) / 2
        for slot in (0, 1):
            y = ram_y + (1 - slot) * (ram_height + ram_gap)
            place(by_role[(buffer, slot, "low")], pair_x0, y, "MY")
            place(by_role[(buffer, slot, "high")], pair_x0 + ram_width + pin_channel, y, "R0")
else:
    # One row of four facing pairs across the middle of the center
    ram_y = core_y0 + (core_height - ram_height) / 2
    pair_x0 = center_middle - 2 * pair_width
    for buffer in ("input", "decoded"):
        for slot in (0, 1):
            place(by_role[(buffer, slot, "low")], pair_x0, ram_y, "MY")
            place(by_role[(buffer, slot, "high")], pair_x0 + ram_width + pin_channel, ram_y, "R0")
            pair_x0 += pair_width

# Rows
# The halo matches the grid stage's tap command, which cuts the rows again with its own default.
halo = 2.0
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Report
print(f"floorplan: outline {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
print(f"floorplan: tile {tile_width:.3f} x {tile_height:.3f}, center {center_x0:.3f} to {center_x1:.3f}"
      f" ({center_width:.3f} wide), utilization {100 * center_need * utilization / (center_width * core_height):.1f}%"
      f" with the allowance")
design.writeDb(os.environ["OUTPUT"])
