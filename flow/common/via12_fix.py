# VIA12 with its M1 pad turned along horizontal M1 pin stubs
import os

import odb

# The kit's VIA12 has an M1 pad 22 nm tall. Dropped on a cell's horizontal 18 nm stub, it makes the
# M1 over the cell's V0 wider than the V0, which the deck forbids (V0.M1.AUX.3). We give those vias
# a copy whose M1 pad lies along the stub, so the stub keeps its width.
if not os.path.isfile(os.environ["INPUT"]):
    raise SystemExit(f"via12_fix.py: cannot read {os.environ['INPUT']}")
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()
m1 = tech.findLayer("M1")
stock = tech.findVia("VIA12")
if stock is None:
    raise SystemExit("via12_fix.py: the technology has no VIA12")
cut = next(box for box in stock.getBoxes() if box.getTechLayer().getType() == "CUT")
pad = next(box for box in stock.getBoxes() if box.getTechLayer() == m1)

# turned copy of VIA12
turned = block.findVia("VIA12_along_M1")
if turned is None:
    turned = odb.dbVia_create(block, "VIA12_along_M1")
    for box in stock.getBoxes():
        if box == pad:
            odb.dbBox_create(turned, m1, box.yMin(), box.xMin(), box.yMax(), box.xMax())
        else:
            odb.dbBox_create(turned, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

PATHS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)


def covers(rect, box, x, y):
    return (rect.xMin() <= x + box.xMin() and x + box.xMax() <= rect.xMax()
            and rect.yMin() <= y + box.yMin() and y + box.yMax() <= rect.yMax())


def on_stub(pins, x, y):
    if any(covers(rect, pad, x, y) for rect in pins):
        return False
    return any(covers(rect, cut, x, y) and rect.dx() > rect.dy() for rect in pins)


def read_wire(wire, pins):
    steps = []
    swapped = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        junction = decoder.getJunctionId()
        if opcode in PATHS:
            branch = None if opcode == odb.dbWireDecoder.PATH else decoder.getJunctionValue()
            step = [opcode, decoder.getLayer(), decoder.getWireType(), branch, [], None]
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                step[4] = [decoder.getRule()]
            # a junction's first point is written by the junction itself
            if opcode == odb.dbWireDecoder.JUNCTION:
                if decoder.next() == odb.dbWireDecoder.POINT_EXT:
                    x, y, step[5] = decoder.getPoint_ext()
                else:
                    x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            step = [opcode, junction, x, y]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            step = [opcode, junction, x, y, extension]
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            step = [opcode, junction, decoder.getTechVia()]
            if step[2] == stock and on_stub(pins, x, y):
                step = [odb.dbWireDecoder.VIA, junction, turned]
                swapped += 1
        elif opcode == odb.dbWireDecoder.VIA:
            step = [opcode, junction, decoder.getVia()]
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect has no Python wrapping, so we read its four offsets from the wire itself
            step = [opcode, [wire.getData(junction + k) for k in range(4)]]
        elif opcode == odb.dbWireDecoder.ITERM:
            step = [opcode, decoder.getITerm()]
        elif opcode == odb.dbWireDecoder.BTERM:
            step = [opcode, decoder.getBTerm()]
        else:
            raise SystemExit(f"via12_fix.py: unexpected wire opcode {opcode} on {wire.getNet().getName()}")
        steps.append(step)
        opcode = decoder.next()
    return steps, swapped


# A swapped via shifts the junction numbers behind it, so branches are mapped to the new ones.
def write_wire(wire, steps):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for opcode, *values in steps:
        if opcode in PATHS:
            layer, wire_type, branch, rule, extension = values
            if branch is not None and branch not in junctions:
                raise SystemExit(f"via12_fix.py: {wire.getNet().getName()} branches from junction {branch}, "
                                 "which has no new number")
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type, *rule)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[branch], layer, wire_type, *rule)
            elif opcode == odb.dbWireDecoder.VWIRE:
                encoder.newPathVirtualWire(junctions[branch], layer, wire_type, *rule)
            elif extension is None:
                encoder.newPath(junctions[branch], wire_type, *rule)
            else:
                encoder.newPathExt(junctions[branch], extension, wire_type, *rule)
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            junctions[values[0]] = encoder.addPoint(*values[1:])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[values[0]] = encoder.addTechVia(values[1])
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[values[0]] = encoder.addVia(values[1])
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*values[0])
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(values[0])
        else:
            encoder.addBTerm(values[0])
    encoder.end()


# swap net by net
wires = 0
nets = 0
vias = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    wires += 1
    pins = [rect for iterm in net.getITerms() for layer, rect in iterm.getGeometries() if layer == m1]
    steps, swapped = read_wire(wire, pins)
    if swapped:
        write_wire(wire, steps)
        nets += 1
        vias += swapped

if wires == 0:
    raise SystemExit("via12_fix.py: no routed signal nets")
print(f"via12_fix.py: {vias} VIA12 turned along M1 stubs on {nets} of {wires} routed nets")
odb.write_db(db, os.environ["OUTPUT"])
