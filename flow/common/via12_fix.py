# VIA12 with its M1 pad turned along horizontal M1 pin stubs
import os

import odb

# The kit's VIA12 has an M1 pad 22 nm tall. Dropped on a cell's horizontal 18 nm stub, it makes the
# M1 over the cell's V0 wider than the V0, which the deck forbids (V0.M1.AUX.3). We give those vias
# a copy whose M1 pad lies along the stub, so the stub keeps its width.
#
# A turned pad reaches 2 nm past the cut on both sides along the stub, so it overhangs a stub that
# ends at the cut, and the router never saw that overhang. Where an overhang comes within the
# technology LEF's M1 spacing, corner spacing or end-of-line keep-out of another net's M1, the via gets
# a pad the size of its cut instead, which adds no M1 to the pin's own.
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


def cut_sized_via():
    via = block.findVia("VIA12_cut_M1")
    if via is None:
        via = odb.dbVia_create(block, "VIA12_cut_M1")
        for box in stock.getBoxes():
            shape = cut if box == pad else box
            odb.dbBox_create(via, box.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    return via


# M1 rules from the technology LEF: spacing and corner spacing (the corner rule is judged as plain
# spacing in both directions, which is stricter), and the end-of-line keep-out
SPACING = m1.getSpacing()
if SPACING <= 0:
    raise SystemExit("via12_fix.py: M1 has no spacing rule")
for rule in m1.getTechLayerCornerSpacingRules():
    if rule.getWithin() > SPACING:
        raise SystemExit("via12_fix.py: an M1 corner-spacing rule reaches further than its spacing")
KEEPOUTS = [(rule.getEolWidth(), rule.getBackwardExt(), rule.getSideExt(), rule.getForwardExt())
            for rule in m1.getTechLayerEolKeepOutRules()]
REACH = max([SPACING] + [max(back, forward) + side for _, back, side, forward in KEEPOUTS])
BIN = 1000

PATHS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)


def covers(rect, box, x, y):
    return (rect.xMin() <= x + box.xMin() and x + box.xMax() <= rect.xMax()
            and rect.yMin() <= y + box.yMin() and y + box.yMax() <= rect.yMax())


def on_stub(pins, x, y):
    if any(covers(rect, pad, x, y) for rect in pins):
        return False
    return any(covers(rect, cut, x, y) and rect.dx() > rect.dy() for rect in pins)


def rect(box, x=0, y=0):
    return (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def via_layers(via):
    return via.getBottomLayer(), via.getTopLayer()


def m1_boxes(via, x, y):
    return [rect(box, x, y) for box in via.getBoxes() if box.getTechLayer() == m1]


# Reads a wire's steps, the VIA12 that are to be turned (their step numbers and places) and the
# wire's M1 shapes, turned pads included.
def read_wire(wire, pins):
    steps = []
    swapped = []
    shapes = []
    layer = None
    last = None
    half = m1.getWidth() // 2
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        junction = decoder.getJunctionId()
        if opcode in PATHS:
            branch = None if opcode == odb.dbWireDecoder.PATH else decoder.getJunctionValue()
            step = [opcode, decoder.getLayer(), decoder.getWireType(), branch, [], None]
            layer = step[1]
            last = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                step[4] = [decoder.getRule()]
            # a junction's first point is written by the junction itself
            if opcode == odb.dbWireDecoder.JUNCTION:
                if decoder.next() == odb.dbWireDecoder.POINT_EXT:
                    x, y, step[5] = decoder.getPoint_ext()
                else:
                    x, y = decoder.getPoint()
                last = (x, y)
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                step = [opcode, junction, x, y]
                reach = half
            else:
                x, y, extension = decoder.getPoint_ext()
                step = [opcode, junction, x, y, extension]
                reach = max(half, extension)
            # a segment on M1, with its ends extended (ignoring a wider rule, which M1 does not carry)
            if last is not None and layer == m1:
                shapes.append((min(last[0], x) - reach, min(last[1], y) - reach,
                               max(last[0], x) + reach, max(last[1], y) + reach))
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            step = [opcode, junction, via]
            if via == stock and on_stub(pins, x, y):
                step = [odb.dbWireDecoder.VIA, junction, turned]
                swapped.append((len(steps), x, y))
                via = turned
            shapes += m1_boxes(via, x, y)
            bottom, top = via_layers(via)
            layer = top if layer == bottom else bottom
            last = (x, y)
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect has no Python wrapping, so we read its four offsets from the wire itself
            step = [opcode, [wire.getData(junction + k) for k in range(4)]]
            if layer == m1:
                dx1, dy1, dx2, dy2 = step[1]
                shapes.append((x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
        elif opcode == odb.dbWireDecoder.ITERM:
            step = [opcode, decoder.getITerm()]
        elif opcode == odb.dbWireDecoder.BTERM:
            step = [opcode, decoder.getBTerm()]
        else:
            raise SystemExit(f"via12_fix.py: unexpected wire opcode {opcode} on {wire.getNet().getName()}")
        steps.append(step)
        opcode = decoder.next()
    return steps, swapped, shapes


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


# M1 shapes of other nets and of no net, and their end-of-line keep-outs
def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], 0), max(b[1] - a[3], a[1] - b[3], 0)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def keepouts(shape):
    boxes = []
    x0, y0, x1, y1 = shape
    for width, back, side, forward in KEEPOUTS:
        if y1 - y0 < width:  # left and right edges are line ends
            boxes += [(x1 - back, y0 - side, x1 + forward, y1 + side), (x0 - forward, y0 - side, x0 + back, y1 + side)]
        if x1 - x0 < width:  # top and bottom edges are line ends
            boxes += [(x0 - side, y1 - back, x1 + side, y1 + forward), (x0 - side, y0 - forward, x1 + side, y0 + back)]
    return boxes


# the overhang, a sliver of the pad, is judged for spacing; the pad as a whole for its line ends
def breaks(overhang, pad_rect, shape):
    dx, dy = gap(overhang, shape)
    if dx < SPACING and dy < SPACING:
        return True
    return any(overlaps(overhang, box) for box in keepouts(shape)) or \
        any(overlaps(shape, box) for box in keepouts(pad_rect))


bins = {}


def add(owner, shape):
    for i in range((shape[0] - REACH) // BIN, (shape[2] + REACH) // BIN + 1):
        for j in range((shape[1] - REACH) // BIN, (shape[3] + REACH) // BIN + 1):
            bins.setdefault((i, j), []).append((owner, shape))


def near(shape):
    found = {}
    for i in range(shape[0] // BIN, shape[2] // BIN + 1):
        for j in range(shape[1] // BIN, shape[3] // BIN + 1):
            for owner, other in bins.get((i, j), ()):
                found[(owner, other)] = None
    return list(found)


for inst in block.getInsts():
    transform = inst.getTransform()
    for box in inst.getMaster().getObstructions():
        if box.getTechLayer() == m1:
            # dbTransform turns points in Python, not rectangles
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            add(None, (xs[0], ys[0], xs[1], ys[1]))
    for iterm in inst.getITerms():
        net = iterm.getNet()
        for layer, pin in iterm.getGeometries():
            if layer == m1:
                add(net.getId() if net else None, rect(pin))
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() == m1:
                add(net.getId(), rect(box))
            elif box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for shape in m1_boxes(via, x, y):
                    add(net.getId(), shape)


# decode every routed signal net, with its VIA12 on stubs turned
wires = 0
routed = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    wires += 1
    pins = [pin for iterm in net.getITerms() for layer, pin in iterm.getGeometries() if layer == m1]
    steps, swapped, shapes = read_wire(wire, pins)
    for shape in shapes:
        add(net.getId(), shape)
    if swapped:
        routed.append((net, wire, pins, steps, swapped))
if wires == 0:
    raise SystemExit("via12_fix.py: no routed signal nets")

# a turned pad's overhang past its pin, side by side along the stub
turned_m1 = next(box for box in turned.getBoxes() if box.getTechLayer() == m1)


def overhangs(pins, x, y):
    pad_rect = rect(turned_m1, x, y)
    cut_rect = rect(cut, x, y)
    sides = [(pad_rect[0], pad_rect[1], cut_rect[0], pad_rect[3]), (cut_rect[2], pad_rect[1], pad_rect[2], pad_rect[3])]
    return [side for side in sides if side[2] > side[0]
            and not any(pin.xMin() <= side[0] and side[2] <= pin.xMax() and pin.yMin() <= side[1]
                        and side[3] <= pin.yMax() for pin in pins)]


nets = 0
vias = 0
cut_sized = []
for net, wire, pins, steps, swapped in routed:
    for index, x, y in swapped:
        pad_rect = rect(turned_m1, x, y)
        if any(breaks(side, pad_rect, shape) for side in overhangs(pins, x, y)
               for owner, shape in near(side) if owner != net.getId()):
            steps[index][2] = cut_sized_via()
            cut_sized.append(f"{net.getName()} at ({x}, {y})")
        else:
            vias += 1
    write_wire(wire, steps)
    nets += 1

print(f"via12_fix.py: {vias} VIA12 turned along M1 stubs on {nets} of {wires} routed nets")
if cut_sized:
    print(f"via12_fix.py: {len(cut_sized)} VIA12 given a cut-sized M1 pad, since a turned pad would break an M1 rule: "
          + ", ".join(cut_sized))
odb.write_db(db, os.environ["OUTPUT"])
