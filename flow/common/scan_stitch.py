# Scan chains stitched by placement
import math
import os
import re

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"source {os.environ['FLOW_DIR']}/common/setup.tcl")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

chains = int(os.environ["SCAN_CHAINS"])
buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def port_center(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"scan_stitch.py: no port {name}")
    box = term.getBBox()
    return term, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if len(flops) < chains:
    raise SystemExit(f"scan_stitch.py: {len(flops)} scan flops for {chains} chains")

# Chains take horizontal bands of equal flop count, the first chain the southmost band. Ports
# sit on the east edge, so chain i uses scan_in[i] and scan_out[i] at whatever height they are.
flops.sort(key=lambda inst: (center(inst)[1], center(inst)[0], inst.getName()))
bands = [flops[len(flops) * i // chains:len(flops) * (i + 1) // chains] for i in range(chains)]


def band_order(band, port_y):
    # The chain leaves its ports through the even strips of its band and comes back through the
    # odd ones, so its first and last flops both sit next to the east edge near the ports.
    ys = [center(inst)[1] for inst in band]
    low, high = min(ys), max(ys)
    strip_height = 5 * 0.27
    strips = max(2, math.ceil((high - low + 1e-6) / strip_height))
    strips += strips % 2
    height = (high - low + 1e-6) / strips
    outward_from_low = abs(port_y - low) <= abs(port_y - high)

    def strip_of(inst):
        offset = center(inst)[1] - low if outward_from_low else high - center(inst)[1]
        return min(strips - 1, int(offset / height))

    members = {strip: [] for strip in range(strips)}
    for inst in band:
        members[strip_of(inst)].append(inst)
    sequence = list(range(0, strips, 2)) + list(range(strips - 1, 0, -2))
    ordered = []
    for position, strip in enumerate(sequence):
        westward = position % 2 == 0
        ordered += sorted(members[strip], key=lambda inst: (-center(inst)[0] if westward else center(inst)[0],
                                                              inst.getName()))
    return ordered


def add_buffer(name, x, y, input_net, output_net):
    inst = odb.dbInst_create(block, buffer_master, name)
    inst.setLocation(round(x * dbu) - buffer_master.getWidth(), round(y * dbu))
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y").connect(output_net)
    return inst


orders = []
for index, band in enumerate(bands):
    in_term, in_x, in_y = port_center(f"scan_in[{index}]")
    out_term, out_x, out_y = port_center(f"scan_out[{index}]")
    order = band_order(band, (in_y + out_y) / 2)

    # input port buffer
    in_net = in_term.getNet()
    if in_net is None:
        in_net = odb.dbNet_create(block, in_term.getName())
        in_term.connect(in_net)
    if [iterm for iterm in in_net.getITerms()]:
        raise SystemExit(f"scan_stitch.py: {in_term.getName()} already drives logic")
    head_net = odb.dbNet_create(block, f"scan_head_{index}")
    add_buffer(f"scan_in_buffer_{index}", in_x, in_y, in_net, head_net)

    # flop to flop
    previous = head_net
    for inst in order:
        scan_in = inst.findITerm("SI")
        scan_in.disconnect()
        scan_in.connect(previous)
        previous = inst.findITerm("QN").getNet()

    # output port buffer, in place of the RTL's tie
    out_net = out_term.getNet()
    for iterm in list(out_net.getITerms()):
        driver = iterm.getInst()
        if not driver.getMaster().getName().startswith("TIELO"):
            raise SystemExit(f"scan_stitch.py: {out_term.getName()} is driven by {driver.getName()}")
        odb.dbInst_destroy(driver)
    add_buffer(f"scan_out_buffer_{index}", out_x, out_y, previous, out_net)
    orders.append((in_term.getName(), out_term.getName(), order))

# Any tie output left without a load goes.
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
    net = output.getNet()
    if net is None or (len(list(net.getITerms())) == 1 and not list(net.getBTerms())):
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)

lengths = [len(order) for _, _, order in orders]
if max(lengths) - min(lengths) > 1:
    raise SystemExit(f"scan_stitch.py: chains of {lengths} flops")

# chain order, scan input first
# QN feeds the next SI, so the data is inverted at every flop.
with open(os.path.join(os.environ["BUILD_DIR"], "scan_chains.txt"), "w") as stream:
    for index, (in_name, out_name, order) in enumerate(orders):
        wire = 0.0
        for first, second in zip(order, order[1:]):
            wire += abs(center(first)[0] - center(second)[0]) + abs(center(first)[1] - center(second)[1])
        stream.write(f"chain {index} {in_name} {out_name} {len(order)} flops\n")
        for inst in order:
            stream.write(inst.getName().replace("\\", "") + "\n")
        print(f"chain {index}: {len(order)} flops from {in_name} to {out_name}, "
              f"{wire:.0f} um between flops")

# legalize the port buffers
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
design.evalTclString(f"source {os.environ['FLOW_DIR']}/common/check_supply.tcl")
design.evalTclString("estimate_parasitics -placement")
design.writeDb(os.environ["OUTPUT"])
design.evalTclString(f"source {os.environ['FLOW_DIR']}/common/report.tcl")
