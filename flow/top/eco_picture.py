# Picture of the top's center after the ECO: the start's cells in grey, the cells that the ECO added in red,
# its new registers in blue, and the wires from each new register to its scan neighbours
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
x_low, y_low, x_high, y_high = (float(value) for value in os.environ["WINDOW"].split())
scale = float(os.environ.get("SCALE", "8"))
changes = [line.split() for line in open(os.environ["CHANGES"]) if line.strip()]
added = {name for kind, name in changes if kind == "added"}
resized = {name for kind, name in changes if kind == "resized"}


def point(x, y):
    return (x / dbu - x_low) * scale, (y_high - y / dbu) * scale


def rectangle(box, fill, stroke="none"):
    x0, y1 = point(box.xMin(), box.yMin())
    x1, y0 = point(box.xMax(), box.yMax())
    return (f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{max(x1 - x0, 1):.1f}" height="{max(y1 - y0, 1):.1f}" '
            f'fill="{fill}" stroke="{stroke}"/>')


width, height = (x_high - x_low) * scale, (y_high - y_low) * scale
shapes = [f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#ffffff"/>']
marked = []
for inst in block.getInsts():
    box = inst.getBBox()
    if box.xMax() / dbu < x_low or box.xMin() / dbu > x_high or box.yMax() / dbu < y_low or box.yMin() / dbu > y_high:
        continue
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock():
        shapes.append(rectangle(box, "#dde4f0", "#607080"))
    elif name in added or name in resized:
        marked.append((inst, "#1060d0" if master.getName().startswith("SDFH") else "#d02020"))
    elif not master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        shapes.append(rectangle(box, "#c8c8c8"))
for inst, color in marked:
    shapes.append(rectangle(inst.getBBox(), color, "#000000"))

# scan hops into and out of each new register
for inst, color in marked:
    if color != "#1060d0":
        continue
    box = inst.getBBox()
    x0, y0 = point((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    for net in (inst.findITerm("SI").getNet(), inst.findITerm("QN").getNet()):
        for iterm in net.getITerms():
            other = iterm.getInst()
            if other.getName() == inst.getName() or not other.getMaster().getName().startswith("SDFH"):
                continue
            if iterm.getMTerm().getName() not in ("QN", "SI"):
                continue
            other_box = other.getBBox()
            x1, y1 = point((other_box.xMin() + other_box.xMax()) / 2, (other_box.yMin() + other_box.yMax()) / 2)
            shapes.append(f'<line x1="{x0:.1f}" y1="{y0:.1f}" x2="{x1:.1f}" y2="{y1:.1f}" stroke="#1060d0" stroke-width="2"/>')

with open(os.environ["OUTPUT"], "w") as stream:
    stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
    stream.write("\n".join(shapes) + "\n</svg>\n")
print(f"eco_picture: {len(marked)} cells marked")
