# Functional ECO on the released top: the changed logic and new registers copied in from the patched
# synthesis (flow/top/eco_netlist.py), placed beside their connections, clocked from existing leaves,
# stitched into the scan chains, then repaired and routed again incrementally
import json
import math
import os
import re
import subprocess
import time

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
flow = os.environ["FLOW_DIR"]


def fail(text):
    raise SystemExit(f"eco_functional: {text}")


def tcl(command):
    # A Tcl error does not stop the Python session by itself.
    if design.evalTclString(f"catch {{{command}}} eco_message") != "0":
        fail(f"'{command[:80]}' stopped: {design.evalTclString('set eco_message')}")


tcl("set clock_tree_built 1")
tcl(f"source {flow}/common/setup.tcl")
tcl(f"source {flow}/top/route_capacity.tcl")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
started = time.time()
edit = json.load(open(os.environ["EDIT"]))
report_lines = []


def note(text):
    print(f"eco: {text}")
    report_lines.append(text)


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def signal_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]


# parasitics of the start, for the nets that the edit leaves alone
for corner in os.environ.get("CORNERS", "ss ff").split():
    tcl(f"read_spef -corner {corner} {os.environ['SPEF']}")

# the start as it stands, to find what changed at the end
tcl("remove_fillers")
placed = {inst.getName(): (inst.getMaster().getName(), *inst.getLocation()) for inst in block.getInsts()}


def terms(net):
    names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    return sorted(names + [bterm.getName() for bterm in net.getBTerms()])


connections = {net.getName(): terms(net) for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")}
flops_before = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))

# The global router follows every net that the edit and the repair touch.
tcl(f"set_global_routing_layer_adjustment {os.environ['MIN_LAYER']}-{os.environ['MAX_LAYER']} 0.25")
adjustments = os.environ["ROUTE_ADJUSTMENTS"].split()
for layer, value in zip(adjustments[::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {value}")
tcl("global_route_over_tiles -start_incremental")
tcl("est::set_parasitics_src placement")


# Leaves of the copied logic
# An input port's net feeds one buffer beside the pin, and the copied logic joins the buffer's output,
# so that the port keeps its single load.
def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        return loads[0].getInst().findITerm("Y").getNet()
    return net


def instance_name(name):
    # the database keeps a register's bit select escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_net(text):
    cell, pin = text.rsplit("/", 1)
    inst = block.findInst(instance_name(cell))
    if inst is None:
        fail(f"no instance {cell} in the start")
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{cell}/{pin} is not connected in the start")
    return iterm.getNet()


new_nets = {}


def resolve(ref):
    kind, _, value = ref.partition(":")
    if kind == "new":
        if ref not in new_nets:
            new_nets[ref] = odb.dbNet_create(block, f"eco_status_clear_net_{len(new_nets)}")
        return new_nets[ref]
    if kind == "port":
        return port_net(value)
    if kind == "pin":
        return pin_net(value)
    fail(f"unresolved reference {ref}")


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


# Copied cells and new registers
added = []
registers = []
for number, entry in enumerate(edit["cells"]):
    master = db.findMaster(entry["master"])
    if master is None:
        fail(f"no master {entry['master']}")
    name = instance_name(entry["name"]) if entry.get("register") else f"eco_status_clear_{number}"
    if block.findInst(name) is not None:
        fail(f"{name} exists in the start")
    inst = odb.dbInst_create(block, master, name)
    for pin, ref in entry["pins"].items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"no pin {pin} on {entry['master']}")
        iterm.connect(resolve(ref))
    added.append(inst)
    if entry.get("register"):
        registers.append((inst, [instance_name(partner) for partner in entry["clock_partners"]]))
note(f"{len(added)} cells copied in, {len(registers)} of them registers")

# Changed registers take their new next state
old_drivers = []
for endpoint in edit["endpoints"]:
    inst = block.findInst(instance_name(endpoint["cell"]))
    if inst is None:
        fail(f"no register {endpoint['cell']}")
    iterm = inst.findITerm(endpoint["pin"])
    old_drivers.append(iterm.getNet())
    iterm.disconnect()
    iterm.connect(resolve(endpoint["net"]))
# every copied cell drives something
for inst in added:
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if not any(net is not None and (loads_of(net) or inst.getName() in {r.getName() for r, _ in registers}) for net in outputs):
        fail(f"{inst.getName()} was copied in but drives nothing")
note(f"{len(edit['endpoints'])} register inputs reconnected: "
     + ", ".join(f"{e['cell']}/{e['pin']}" for e in edit["endpoints"]))


# Placement beside their connections
# Each new cell goes to the mean of the placed pins that it connects to, in a few passes so that cells
# joined only to other new cells follow them.
def pin_point(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


position = {}
for _ in range(6):
    for inst in added:
        points = []
        for net in signal_nets(inst):
            for iterm in net.getITerms():
                other = iterm.getInst()
                if other.getName() == inst.getName():
                    continue
                if other.getName() in position:
                    points.append(position[other.getName()])
                elif other.getName() in placed and other.isPlaced():
                    points.append(pin_point(iterm))
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
        if points:
            position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
core = block.getCoreArea()
for inst in added:
    if inst.getName() not in position:
        fail(f"{inst.getName()} connects to nothing placed")
    x, y = position[inst.getName()]
    x = min(max(round(x * dbu), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(round(y * dbu), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# Clock and scan enable
# Each new register is clocked from the leaf net of the nearest register that shares its clock and gate
# in the patched synthesis. The tree itself is not rebuilt.
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


new_names = {inst.getName() for inst, _ in registers}
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in new_names]
for inst, partners in registers:
    here = position[inst.getName()]
    existing = [block.findInst(name) for name in partners]
    existing = [partner for partner in existing if partner is not None and partner.findITerm("CLK").getNet() is not None]
    if not existing:
        fail(f"no register of the clock of {inst.getName()} in the start")
    # The leaf whose buffer stands nearest keeps the clock's edge: a leaf taken by its nearest register
    # left the new registers 86 ps edges against the limit of 60 at TT (first run of this stage).
    def leaf_distance(other):
        driver = [iterm for iterm in other.findITerm("CLK").getNet().getITerms() if iterm.isOutputSignal()]
        return distance(center(driver[0].getInst()), here) if driver else float("inf")
    partner = min(existing, key=lambda other: (leaf_distance(other), other.getName()))
    inst.findITerm("CLK").connect(partner.findITerm("CLK").getNet())
    nearest = min(flops, key=lambda other: (distance(center(other), here), other.getName()))
    inst.findITerm("SE").connect(nearest.findITerm("SE").getNet())
    note(f"{inst.getName()}: clock {partner.findITerm('CLK').getNet().getName()} (from {partner.getName()}),"
         f" scan enable from {nearest.getName()}")


# Scan chains, traced from each scan output back to its tile
def through_buffers(net):
    # the driver of a net behind any buffers and delay cells
    for _ in range(200):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            bterms = list(net.getBTerms())
            return ("port", bterms[0].getName()) if bterms else None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "HB")):
            net = inst.findITerm("A").getNet()
            continue
        return ("inst", inst, drivers[0].getMTerm().getName())
    return None


tile_lengths = {}
for line in open(os.environ["TILE_CHAINS"]):
    match = re.match(r"chain (\d+) \S+ \S+ (\d+) flops", line)
    if match:
        tile_lengths[int(match.group(1))] = int(match.group(2))
chains = {}
for index in range(int(os.environ["SCAN_CHAINS"])):
    order = []
    source = through_buffers(block.findBTerm(f"scan_out[{index}]").getNet())
    while source is not None and source[0] == "inst" and source[1].getMaster().getName().startswith("SDFH"):
        order.append(source[1])
        source = through_buffers(source[1].findITerm("SI").getNet())
    if source is None or source[0] != "inst" or not source[1].getMaster().isBlock():
        fail(f"chain {index} does not start at a tile")
    tile_chain = int(re.search(r"\[(\d+)\]", source[2]).group(1))
    order.reverse()
    chains[index] = {"tile": tile_lengths[tile_chain], "order": order}
lengths_before = {index: chain["tile"] + len(chain["order"]) for index, chain in chains.items()}

# Each new register goes into a chain now shortest, where it adds the least wire, so that the sixteen
# stay within one flop of each other. A place next to a register of its own clock keeps every hop between
# clocks that the chain already had; registers with the fewest such places go first, and one that finds
# none among the shortest chains takes the nearest place there, which makes a new hop between clocks for
# the shift-mode hold check.
clock_net = {inst.getName(): inst.findITerm("CLK").getNet().getName() for inst in flops}
stitched = []


def own_clock_chains(partner_names):
    return sum(1 for chain in chains.values() if any(inst.getName() in partner_names for inst in chain["order"]))


for inst, partners in sorted(registers, key=lambda item: (own_clock_chains(set(item[1])), item[0].getName())):
    here = position[inst.getName()]
    partner_names = set(partners)
    shortest = min(chain["tile"] + len(chain["order"]) for chain in chains.values())
    best = None
    for index, chain in chains.items():
        if chain["tile"] + len(chain["order"]) != shortest:
            continue
        order = chain["order"]
        for k in range(len(order) - 1):
            first, second = order[k], order[k + 1]
            foreign = first.getName() not in partner_names and second.getName() not in partner_names
            cost = distance(center(first), here) + distance(here, center(second)) - distance(center(first), center(second))
            if best is None or (foreign, cost) < best[0]:
                best = ((foreign, cost), index, k)
    if best is None:
        fail(f"no place for {inst.getName()} in the shortest chains")
    (foreign, cost), index, k = best
    order = chains[index]["order"]
    second = order[k + 1]
    scan_in = second.findITerm("SI")
    hop = scan_in.getNet()
    scan_in.disconnect()
    inst.findITerm("SI").connect(hop)
    scan_in.connect(inst.findITerm("QN").getNet())
    order.insert(k + 1, inst)
    stitched.append(f"{inst.getName()} into chain {index} after {order[k].getName()} ({cost:.1f} um more wire"
                    + (", a new hop between clocks)" if foreign else ")"))
lengths_after = {index: chain["tile"] + len(chain["order"]) for index, chain in chains.items()}
if max(lengths_after.values()) - min(lengths_after.values()) > 1:
    fail(f"chains of {sorted(lengths_after.values())} flops")
note("; ".join(stitched))
note(f"chains of {min(lengths_before.values())} to {max(lengths_before.values())} flops before, "
     f"{min(lengths_after.values())} to {max(lengths_after.values())} after")
with open(os.path.join(os.environ["BUILD_DIR"], "scan_chains.txt"), "w") as stream:
    for index, chain in sorted(chains.items()):
        stream.write(f"chain {index} {lengths_after[index]} flops, {len(chain['order'])} top flops\n")

# Shift-mode hold on the new hops
# A hop between clocks missed shift-mode hold at sign-off by up to 88.7 ps (first run of this stage). Each
# new hop is timed in the shift mode, a session a corner (flow/top/shift_check.tcl), before the old logic is
# removed, so that every net of the start's parasitics is still there; the new nets count as wires of no
# delay. A hop under the margin gets a chain of delay buffers in front of its scan input, counted as the
# release's post-route stage counts them (18 ps a buffer at SS, 10 at FF).
new_hops = []
for inst, _ in registers:
    new_hops.append(f"{inst.getName()}/SI")
    for iterm in inst.findITerm("QN").getNet().getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() != inst.getName():
            new_hops.append(f"{iterm.getInst().getName()}/SI")
stitched_db = os.path.join(os.environ["BUILD_DIR"], f"{os.environ['STAGE']}_stitched.odb")
design.writeDb(stitched_db)
shift_slack = {}
for corner in ("ss", "ff"):
    misses = os.path.join(os.environ["BUILD_DIR"], f"{os.environ['STAGE']}_shift_{corner}.txt")
    environment = dict(os.environ, CORNERS=corner, SDC_FILE=os.environ["SHIFT_SDC"],
                       FREE_INPUTS=os.environ["SHIFT_FREE_INPUTS"], INPUT=stitched_db, MISSES=misses)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", f"{flow}/top/shift_check.tcl"],
                   env=environment, check=True)
    for line in open(misses):
        match = re.match(r"^(\S+) (-?[\d.]+)$", line.strip())
        if match is None:
            if line.strip():
                fail(f"shift check: unparsed line '{line.strip()}'")
            continue
        if match.group(1) in new_hops:
            shift_slack.setdefault(match.group(1), {})[corner] = float(match.group(2))
os.remove(stitched_db)
tcl(f"source {flow}/top/clock_balance.tcl")
for pin, slacks in sorted(shift_slack.items()):
    count = max(int(math.ceil((float(os.environ["HOLD_MARGIN"]) - slack) / (18.0 if corner == "ss" else 10.0)))
                for corner, slack in slacks.items())
    if count > 0:
        tcl(f"chain_in_front [list {{{pin}}}] {count} eco_shift_hold")
        note(f"shift-mode hold at {pin}: {', '.join(f'{c} {s:.1f} ps' for c, s in sorted(slacks.items()))}, {count} delay buffers")
note(f"{len(new_hops)} new scan hops timed in the shift mode, {len(shift_slack)} under the margin")

# Logic left without a load goes, back to the registers and ports.
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


removed = []
candidates = [net for net in old_drivers if net is not None]
while candidates:
    net = candidates.pop()
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK") or loads(net):
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    for driver in drivers:
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("SDFH", "DFF", "ICG", "TIE")):
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(loads(output) for output in outputs):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        removed.append(f"{inst.getName()} ({master.getName()})")
        odb.dbInst_destroy(inst)
        for output in outputs:
            if not list(output.getITerms()) and not list(output.getBTerms()):
                odb.dbNet_destroy(output)
        candidates += [n for n in inputs if n.getSigType() not in ("POWER", "GROUND")]
note(f"{len(removed)} cells removed without a load: {', '.join(removed)}")


# Repair of the ECO's own nets: slew and capacitance, hold at FF, setup at SS
# Every other net is held untouched, so the repair works only on the new and reconnected nets. Left free, the repair's hold margin padded 18 endpoints of the start across the die
# that the flow reads between 0 and 15 ps (the release's own sign-off read them as met).
added_now = {inst.getName() for inst in block.getInsts() if inst.getName() not in placed}
eco_nets = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if connections.get(net.getName()) != terms(net) or any(iterm.getInst().getName() in added_now for iterm in net.getITerms()):
        eco_nets.add(net.getName())
held = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND") and net.getName() not in eco_nets and not net.isDoNotTouch():
        net.setDoNotTouch(True)
        held.append(net)
note(f"repair limited to {len(eco_nets)} nets of the ECO")
# Estimates from placement read the new long nets' slew low: 401 ps at SS against the kit's 320 ps on the
# first run of this stage, so the repair keeps a margin.
tcl("repair_design -slew_margin 25 -cap_margin 10")
tcl(f"repair_timing -hold -hold_margin {os.environ['HOLD_MARGIN']}")
tcl(f"repair_timing -setup -setup_margin {os.environ['SETUP_MARGIN']} -repair_tns 100 -skip_buffer_removal")
for item in held:
    item.setDoNotTouch(False)

# Legalize the new and resized cells only: every start cell is locked.
# A start cell that the repair resized keeps its place too, and goes back to its own size where the new one
# would overlap a neighbour.
start_boxes = {}
for inst in block.getInsts():
    if inst.getName() in placed and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        box = inst.getBBox()
        start_boxes.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
reverted = []
for inst in block.getInsts():
    name = inst.getName()
    if name not in placed or inst.getMaster().getName() == placed[name][0]:
        continue
    box = inst.getBBox()
    if any(low < box.xMax() and high > box.xMin() and other != name for low, high, other in start_boxes.get(box.yMin(), [])) \
            or box.xMax() > core.xMax():
        inst.swapMaster(db.findMaster(placed[name][0]))
        reverted.append(name)
if reverted:
    note(f"{len(reverted)} start cells kept their own size, the repair's would overlap: {', '.join(reverted)}")
locked = []
for inst in block.getInsts():
    name = inst.getName()
    if name in placed and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
moved = [inst.getName() for inst in locked if tuple(inst.getLocation()) != placed[inst.getName()][1:]]
if moved:
    fail(f"start cells moved: {moved[:10]}")
tcl("check_placement")

# Nets to route again: new, reconnected, or on a new or resized cell
touched = {}
added_names, resized = [], []
for inst in block.getInsts():
    name = inst.getName()
    if name in placed:
        if (inst.getMaster().getName(), *inst.getLocation()) == placed[name]:
            continue
        resized.append(name)
    else:
        added_names.append(name)
    for net in signal_nets(inst):
        touched[net.getName()] = net
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if connections.get(net.getName()) != terms(net):
        touched[net.getName()] = net
for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
note(f"{len(added_names)} cells added, {len(resized)} resized, {len(removed)} removed, {len(touched)} nets to route again")
tcl("global_route -end_incremental")
repaired = time.time()

# fill and route
tcl(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
tcl("check_placement -verbose")
tcl("global_connect")
tcl(f"set_thread_count {os.environ['ROUTE_THREADS']}")
drc = os.path.join(os.environ["BUILD_DIR"], f"{os.environ['STAGE']}_drc.rpt")
tcl(f"detailed_route -output_drc {drc} -verbose 1")
tcl(f"check_antennas -report_file {os.path.join(os.environ['BUILD_DIR'], os.environ['STAGE'] + '_antenna.rpt')}")
markers = open(drc).read().count("violation type:") if os.path.exists(drc) else 0
note(f"router markers {markers}")
tcl(f"source {flow}/common/check_supply.tcl")
design.writeDb(os.environ["OUTPUT"])

# lists for the frozen check and the record
with open(os.path.join(os.environ["BUILD_DIR"], "eco_changes.txt"), "w") as stream:
    for name in sorted(added_names):
        stream.write(f"added {name}\n")
    for name in sorted(resized):
        stream.write(f"resized {name}\n")
    for text in removed:
        stream.write(f"removed {text.split()[0]}\n")
with open(os.path.join(os.environ["BUILD_DIR"], f"{os.environ['STAGE']}.rpt"), "w") as stream:
    stream.write("\n".join(report_lines) + "\n")
    stream.write(f"registers {flops_before} before, "
                 f"{sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith('SDFH'))} after\n")
    stream.write(f"minutes: edit and repair {(repaired - started) / 60:.1f}, route {(time.time() - repaired) / 60:.1f}\n")
if markers:
    fail(f"the router left {markers} markers")
