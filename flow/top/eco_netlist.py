# Functional ECO, netlist side: register name map, changed logic and the cells to copy
import argparse
import gzip
import itertools
import json
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, help="the release's synthesized netlist")
parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
parser.add_argument("--patch", nargs="+", required=True, help="RTL patches, applied in this order")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--top", default="fbc_top")
parser.add_argument("--mapped", required=True, help="patched netlist with the release's register names")
parser.add_argument("--edit", required=True, help="edit list for the database (JSON)")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_netlist: {message}")


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end(): pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", chunk[:chunk.find("timing")] if "timing" in chunk else chunk, re.M)
                pins.setdefault(pin.group(2), (direction.group(1) if direction else None,
                                               function.group(1) if function else None))
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                pins["__state__"] = (None, None)
            cells.setdefault(name, pins)
    return cells


library = read_liberty(args.liberty)


def pin_info(master, pin):
    pins = library.get(master)
    if pins is None:
        fail(f"no Liberty cell {master}")
    if pin in pins:
        return pins[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in pins:
        return pins[base]
    fail(f"no pin {pin} on {master}")


def python_function(text):
    # Liberty's !, * (or space) and + as Python's bitwise operators on pattern words
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s*\(", ") & (", text)
    return compile(text, "<function>", "eval")


# Verilog netlist, one bit a net
class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        module = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if module is None:
            fail(f"no module {top} in {path}")
        body = module.group(2)
        self.widths = {}
        self.inputs, self.outputs = [], []
        self.cells = {}
        self.alias = {}
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\S+)$", statement)
            if declaration:
                kind, msb, lsb, name = declaration.groups()
                name = name.lstrip("\\")
                self.widths[name] = (int(msb), int(lsb)) if msb is not None else None
                if kind == "input":
                    self.inputs += self.expand(name)
                elif kind == "output":
                    self.outputs += self.expand(name)
                continue
            assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                left, right = self.bits(assignment.group(1)), self.bits(assignment.group(2))
                if len(left) != len(right):
                    fail(f"assign of {len(right)} bits to {len(left)}: {statement[:80]}")
                for a, b in zip(left, right):
                    self.alias[a] = b
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance is None:
                fail(f"unparsed statement in {path}: {statement[:100]}")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                pin, expression = connection.groups()
                if expression == "":
                    continue
                values = self.bits(expression)
                if len(values) == 1:
                    pins[pin] = values[0]
                else:
                    width = len(values)
                    for k, value in enumerate(values):
                        pins[f"{pin}[{width - 1 - k}]"] = value
            self.cells[name] = (master, pins)
        self.resolve()

    def expand(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            values = []
            for piece in re.findall(r"\\\S+(?:\s*\[\d+(?::\d+)?\])?|[^,\s]+(?:\s*\[\d+(?::\d+)?\])?", inner):
                values += self.bits(piece)
            return values
        constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
        if constant:
            return [f"const:{bit}" for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
        select = re.fullmatch(r"(\\\S+|[^\s\[]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if select is None:
            fail(f"unparsed expression {expression[:80]}")
        name, high, low = select.groups()
        name = name.lstrip("\\")
        if high is None:
            return self.expand(name)
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if int(high) >= int(low) else 1
        return [f"{name}[{k}]" for k in range(int(high), int(low) + step, step)]

    def resolve(self):
        def find(net):
            seen = 0
            while net in self.alias and seen < 100:
                net = self.alias[net]
                seen += 1
            return net
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = find(pins[pin])
        self.outputs_net = {port: find(port) for port in self.outputs}
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction, _ = pin_info(master, pin)
                if direction == "output":
                    if net in self.driver and not net.startswith("const:"):
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in self.outputs_net.items():
            self.loads[net].append(("port", port))

    def combinational(self, name):
        master, pins = self.cells[name]
        if "__state__" in library.get(master, {}):
            return False
        outputs = [pin for pin in pins if pin_info(master, pin)[0] == "output"]
        return bool(outputs) and all(pin_info(master, pin)[1] for pin in outputs)

    def flop(self, name):
        return self.cells[name][0].startswith(("SDFH", "DFF"))


release = Netlist(args.release, args.top)
patched = Netlist(args.patched, args.top)
print(f"eco_netlist: release {len(release.cells)} cells, patched {len(patched.cells)} cells")


# Line map of the patches: a patched file's line to the release's, None for an added line
def line_maps(paths):
    maps = {}
    for path in paths:
        current = None
        for line in open(path):
            header = re.match(r"^\+\+\+ b/(\S+)", line)
            if header:
                current = maps.setdefault(header.group(1).split("/")[-1].removesuffix(".sv"), [])
                continue
            hunk = re.match(r"^@@ -(\d+)(?:,\d+)? \+(\d+)(?:,\d+)? @@", line)
            if hunk:
                current.append([int(hunk.group(1)), int(hunk.group(2)), []])
                continue
            if current and current[-1:] and line[:1] in " +-" and not line.startswith(("---", "+++")):
                current[-1][2].append(line[0])
    return maps


hunks = line_maps(args.patch)


def release_line(module, line):
    # walk the hunks of the module's file in order, the offset growing with each
    offset = 0
    for old_start, new_start, kinds in hunks.get(module, []):
        if line < new_start:
            break
        old, new = old_start, new_start
        for kind in kinds:
            if kind == " ":
                if new == line:
                    return old
                old += 1
                new += 1
            elif kind == "-":
                old += 1
            else:
                if new == line:
                    return None
                new += 1
        offset = old - new
    return line + offset


# Register name map
SOURCE_NAME = re.compile(r"^([A-Za-z0-9_]+)_(\d+)_reg_\d+$")


def group_of(name, patched_side):
    match = SOURCE_NAME.match(name)
    if match is None:
        return None
    module, line = match.group(1), int(match.group(2))
    if module == "flop":
        return "flop"
    if patched_side:
        line = release_line(module, line)
        if line is None:
            return f"{module}:new"
    return f"{module}:{line}"


def state_cells(netlist):
    return [name for name in netlist.cells if not netlist.combinational(name)]


def cone_leaves(netlist, net, memo):
    # state cells, ports and constants that reach a net through combinational cells
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    if net.startswith("const:"):
        result = frozenset(["const"])
    elif net not in netlist.driver:
        result = frozenset(["undriven"])
    else:
        cell, pin = netlist.driver[net]
        if cell == "port":
            result = frozenset([("port", pin)])
        elif not netlist.combinational(cell):
            result = frozenset([("cell", cell, pin)])
        else:
            master, pins = netlist.cells[cell]
            result = frozenset()
            for input_pin, input_net in pins.items():
                if pin_info(master, input_pin)[0] != "output":
                    result |= cone_leaves(netlist, input_net, memo)
    memo[net] = result
    return result


def cone_sinks(netlist, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    result = frozenset()
    for cell, pin in netlist.loads.get(net, []):
        if cell == "port":
            result |= {("port", pin)}
        elif not netlist.combinational(cell):
            result |= {("cell", cell, pin)}
        else:
            master, pins = netlist.cells[cell]
            for output_pin, output_net in pins.items():
                if pin_info(master, output_pin)[0] == "output":
                    result |= cone_sinks(netlist, output_net, memo)
    memo[net] = result
    return result


def neighbourhood(netlist):
    leaves_memo, sinks_memo = {}, {}
    result = {}
    for name in state_cells(netlist):
        master, pins = netlist.cells[name]
        fan_in, fan_out = set(), set()
        for pin, net in pins.items():
            if pin in ("SE", "SI"):
                continue
            if pin_info(master, pin)[0] == "output":
                fan_out |= cone_sinks(netlist, net, sinks_memo)
            else:
                fan_in |= {(pin, leaf) for leaf in cone_leaves(netlist, net, leaves_memo)}
        result[name] = (fan_in, fan_out)
    return result


sides = {"release": (release, neighbourhood(release)), "patched": (patched, neighbourhood(patched))}
mapping = {}          # patched name -> release name
anchored = {}         # name on either side -> common label
for name in sides["release"][1]:
    if group_of(name, False) is None and name in sides["patched"][1]:
        mapping[name] = name
for patched_name, release_name in mapping.items():
    anchored[("patched", patched_name)] = anchored[("release", release_name)] = f"reg:{release_name}"

open_groups = {side: {} for side in sides}
for side, (netlist, hood) in sides.items():
    for name in hood:
        if (side, name) in anchored:
            continue
        group = group_of(name, side == "patched")
        open_groups[side][name] = group if group is not None else f"fixed:{name}"


def label_of(side, item, labels):
    if item == "const" or item == "undriven":
        return item
    if item[0] == "port":
        return f"port:{item[1]}"
    cell, pin = item[1], item[2]
    if (side, cell) in anchored:
        return f"{anchored[(side, cell)]}/{pin}"
    if cell in labels[side]:
        return f"{labels[side][cell]}/{pin}"
    return f"macro:{cell}/{pin}"


def structure(side, netlist, net, labels, memo):
    # the cone's shape down to its leaves, so that the bits of a counter differ
    if net in memo:
        return memo[net]
    memo[net] = "loop"
    if net.startswith("const:") or net not in netlist.driver:
        result = net if net.startswith("const:") else "undriven"
    else:
        cell, pin = netlist.driver[net]
        if cell == "port":
            result = f"port:{pin}"
        elif not netlist.combinational(cell):
            result = label_of(side, ("cell", cell, pin), labels)
        else:
            master, pins = netlist.cells[cell]
            inputs = sorted((p, structure(side, netlist, n, labels, memo)) for p, n in pins.items()
                            if pin_info(master, p)[0] != "output")
            result = str(hash((master, pin, tuple(inputs))))
    memo[net] = result
    return result


def refine(with_structure):
    labels = {side: dict(open_groups[side]) for side in sides}
    for _ in range(12):
        new = {side: {} for side in sides}
        for side, (netlist, hood) in sides.items():
            memo = {}
            for name in open_groups[side]:
                fan_in, fan_out = hood[name]
                master, pins = netlist.cells[name]
                shape = ()
                if with_structure:
                    shape = tuple(sorted((pin, structure(side, netlist, net, labels, memo)) for pin, net in pins.items()
                                         if pin not in ("SE", "SI") and pin_info(master, pin)[0] != "output"))
                key = (labels[side][name], shape,
                       tuple(sorted((pin, label_of(side, leaf, labels)) for pin, leaf in fan_in)),
                       tuple(sorted(label_of(side, sink, labels) for sink in fan_out)))
                new[side][name] = str(hash(key))
        if all(len(set(new[side].values())) == len(set(labels[side].values())) for side in sides):
            return new
        labels = new
    return labels


def similarity(release_name, patched_name):
    labels = {side: dict(open_groups[side]) for side in sides}
    left = {label_of("release", leaf, labels) for _, leaf in sides["release"][1][release_name][0]} | \
        {label_of("release", sink, labels) for sink in sides["release"][1][release_name][1]}
    right = {label_of("patched", leaf, labels) for _, leaf in sides["patched"][1][patched_name][0]} | \
        {label_of("patched", sink, labels) for sink in sides["patched"][1][patched_name][1]}
    return len(left & right) / max(1, len(left | right))


SAMPLES = 256
common_values = {}


def evaluate(netlist, net, leaf, memo):
    # value of a net over SAMPLES random patterns, the leaves given by leaf(key)
    stack = [net]
    mask = (1 << SAMPLES) - 1
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current.startswith("const:") or current not in netlist.driver:
            memo[current] = mask if current == "const:1" else 0
            stack.pop()
            continue
        cell, pin = netlist.driver[current]
        if cell == "port" or not netlist.combinational(cell):
            memo[current] = leaf(("port", pin) if cell == "port" else ("cell", cell, pin))
            stack.pop()
            continue
        master, pins = netlist.cells[cell]
        inputs = {p: n for p, n in pins.items() if pin_info(master, p)[0] != "output"}
        missing = [n for n in inputs.values() if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = eval(python_function(pin_info(master, pin)[1]), {}, {p: memo[n] for p, n in inputs.items()}) & mask
        stack.pop()
    return memo[net]


def sensitivity(side, members):
    # every flop of the group at one common random word, then each flipped alone
    netlist = sides[side][0]
    mask = (1 << SAMPLES) - 1
    group_word = random.Random(open_groups[side][members[0]]).getrandbits(SAMPLES)
    labels = {s: dict(open_groups[s]) for s in sides}

    def leaf_for(flipped):
        def leaf(item):
            if item[0] == "cell" and item[1] in members:
                value = group_word if item[2] == "QN" else 0
                return value ^ mask if item[1] == flipped else value
            key = label_of(side, item, labels) if item[0] == "cell" else item
            if key not in common_values:
                common_values[key] = random.Random(str(key)).getrandbits(SAMPLES)
            return common_values[key]
        return leaf

    features, flips = {}, {}
    for name in members:
        net = netlist.cells[name][1]["D"]
        base = evaluate(netlist, net, leaf_for(None), {})
        flips[name] = {other: bin(base ^ evaluate(netlist, net, leaf_for(other), {})).count("1") for other in members}
        features[name] = str(hash((base, flips[name][name])))

    # which of the others flip a bit tells bits apart that one word alone does not
    for _ in range(4):
        features = {name: str(hash((features[name], tuple(sorted((features[other], count)
                    for other, count in flips[name].items() if other != name))))) for name in members}
    return features


def permutations_that_fit(release_members, patched_members):
    generator = random.Random(11)
    words = {name: generator.getrandbits(SAMPLES) for name in release_members}
    labels = {s: dict(open_groups[s]) for s in sides}

    def leaf_for(side, own):
        def leaf(item):
            if item[0] == "cell" and item[1] in own:
                return own[item[1]] if item[2] == "QN" else 0
            key = label_of(side, item, labels) if item[0] == "cell" else item
            if key not in common_values:
                common_values[key] = random.Random(str(key)).getrandbits(SAMPLES)
            return common_values[key]
        return leaf

    # the group's own next states, and every pin that they reach in registers already paired
    checks = [(name, "D") for name in release_members]
    for name in release_members:
        for sink in sides["release"][1][name][1]:
            if sink[0] == "cell" and ("release", sink[1]) in anchored:
                checks.append((sink[1], sink[2]))
    checks = sorted(set(checks))
    inverse = {r: p for p, r in mapping.items()}
    memo = {}
    release_values = {check: evaluate(release, release.cells[check[0]][1][check[1]], leaf_for("release", words), memo)
                      for check in checks}
    fits = []
    for order in itertools.permutations(patched_members):
        pairing = dict(zip(release_members, order))
        own = {p: words[r] for r, p in pairing.items()}
        leaf, memo = leaf_for("patched", own), {}
        if all(evaluate(patched, patched.cells[pairing.get(cell) or inverse[cell]][1][pin], leaf, memo) == value
               for (cell, pin), value in release_values.items()):
            fits.append(list(pairing.items()))
    return fits


rounds = 0
by_function = []
with_structure = False
while True:
    rounds += 1
    labels = refine(with_structure)
    by_label = defaultdict(lambda: {"release": [], "patched": []})
    for side in sides:
        for name, label in labels[side].items():
            by_label[label][side].append(name)
    matched = 0
    for label, members in by_label.items():
        if len(members["release"]) == 1 and len(members["patched"]) == 1:
            release_name, patched_name = members["release"][0], members["patched"][0]
            if open_groups["release"][release_name] != open_groups["patched"][patched_name]:
                continue
            mapping[patched_name] = release_name
            anchored[("patched", patched_name)] = anchored[("release", release_name)] = f"reg:{release_name}"
            del open_groups["release"][release_name]
            del open_groups["patched"][patched_name]
            matched += 1
    if matched == 0 and not with_structure:
        with_structure = True
        continue
    with_structure = False
    if matched == 0:
        # registers whose logic changed: within a group, a pair that is each other's best match
        pairs = []
        groups = defaultdict(lambda: {"release": [], "patched": []})
        for side in sides:
            for name, group in open_groups[side].items():
                groups[group][side].append(name)
        for group, members in groups.items():
            for release_name in members["release"]:
                scores = sorted(((similarity(release_name, p), p) for p in members["patched"]), reverse=True)
                if not scores or scores[0][0] < 0.5 or (len(scores) > 1 and scores[1][0] == scores[0][0]):
                    continue
                best = scores[0][1]
                back = sorted(((similarity(r, best), r) for r in members["release"]), reverse=True)
                if back[0][1] == release_name and (len(back) == 1 or back[1][0] < back[0][0]):
                    pairs.append((release_name, best))
        for release_name, patched_name in pairs:
            mapping[patched_name] = release_name
            anchored[("patched", patched_name)] = anchored[("release", release_name)] = f"reg:{release_name}"
            del open_groups["release"][release_name]
            del open_groups["patched"][patched_name]
        if not pairs:
            # Bits of a counter share their neighbours, and their cones' shapes can differ between the two
            # runs of synthesis. They are told apart by function: how often flipping each flop of the
            # group flips a bit's next state, with every other leaf at a common random value.
            for group, members in groups.items():
                if group.endswith(":new") or len(members["release"]) != len(members["patched"]):
                    continue
                features = {side: sensitivity(side, members[side]) for side in sides}
                keys = {side: Counter(features[side].values()) for side in sides}
                for release_name in members["release"]:
                    key = features["release"][release_name]
                    if keys["release"][key] != 1 or keys["patched"][key] != 1:
                        continue
                    patched_name = next(p for p, k in features["patched"].items() if k == key)
                    pairs.append((release_name, patched_name))
                    by_function.append(release_name)
            if not pairs:
                # The last few of a group: the one pairing under which every next state agrees
                for group, members in groups.items():
                    if group.endswith(":new") or len(members["release"]) != len(members["patched"]) \
                            or len(members["release"]) > 7:
                        continue
                    fits = permutations_that_fit(members["release"], members["patched"])
                    if len(fits) == 1:
                        pairs += fits[0]
                        by_function += [release_name for release_name, _ in fits[0]]
            for release_name, patched_name in pairs:
                mapping[patched_name] = release_name
                anchored[("patched", patched_name)] = anchored[("release", release_name)] = f"reg:{release_name}"
                del open_groups["release"][release_name]
                del open_groups["patched"][patched_name]
            if not pairs:
                break

unmatched = sorted(open_groups["release"])
if unmatched:
    fail(f"{len(unmatched)} release registers match no patched register: {', '.join(unmatched[:20])}")
new_registers = sorted(open_groups["patched"])
for name in new_registers:
    if name in release.cells:
        fail(f"new register {name} has the name of a release cell")
print(f"eco_netlist: {len(by_function)} registers paired by function within their group")
print(f"eco_netlist: {len(mapping)} registers mapped in {rounds} rounds, {len(new_registers)} new: {', '.join(new_registers)}")
renamed = {p: r for p, r in mapping.items() if p != r}
release_to_patched = {r: p for p, r in mapping.items()}


def patched_cell(name):
    return release_to_patched.get(name, name)



# Changed logic: every input pin of a state cell and every output port, simulated on random words
WORDS = 1024
generator = random.Random(1)
leaf_values = {}


def leaf_key(netlist_name, item):
    if item[0] == "port":
        return item
    cell, pin = item[1], item[2]
    if netlist_name == "patched":
        cell = mapping.get(cell, cell)
    return ("cell", cell, pin)


def simulate(netlist, netlist_name):
    values = {}
    mask = (1 << WORDS) - 1
    compiled = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("const:"):
                values[current] = mask if current == "const:1" else 0
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port" or not netlist.combinational(cell):
                key = leaf_key(netlist_name, ("port", pin) if cell == "port" else ("cell", cell, pin))
                if key not in leaf_values:
                    leaf_values[key] = generator.getrandbits(WORDS)
                values[current] = leaf_values[key]
                stack.pop()
                continue
            master, pins = netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if pin_info(master, p)[0] != "output"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            code = compiled.setdefault((master, pin), python_function(pin_info(master, pin)[1]))
            values[current] = eval(code, {}, {p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return values[net]

    endpoints = {}
    for name in state_cells(netlist):
        master, pins = netlist.cells[name]
        for pin, net in pins.items():
            if pin_info(master, pin)[0] != "output":
                key = (mapping.get(name, name) if netlist_name == "patched" else name, pin)
                endpoints[key] = value(net)
    for port, net in netlist.outputs_net.items():
        endpoints[("port", port)] = value(net)
    return endpoints


release_ends = simulate(release, "release")
patched_ends = simulate(patched, "patched")
changed = {key for key in patched_ends if key in release_ends and patched_ends[key] != release_ends[key]}

# Random words miss a difference behind a rare condition (a write to one address, say). The registers
# of the patched modules, and those that read only them and the ports (such as the APB response
# registers), are compared over every value of their leaves.
EXHAUSTIVE_LEAVES = 24
patched_modules = set(hunks)


def in_patched_module(name):
    group = group_of(name, False)
    return (group is not None and group.split(":")[0] in patched_modules) or name.startswith("u_regs.")


def truth_words(leaves):
    size = 1 << len(leaves)
    words = {}
    for k, leaf in enumerate(leaves):
        block = 1 << k
        word, step = ((1 << block) - 1) << block, 2 * block
        while step < size:
            word |= word << step
            step *= 2
        words[leaf] = word & ((1 << size) - 1)
    return size, words


def exhaustive(key, release_net, patched_net, leaves):
    global SAMPLES
    size, words = truth_words(leaves)
    saved, SAMPLES = SAMPLES, size
    try:
        return evaluate(release, release_net, lambda item: words.get(leaf_key("release", item), 0), {}) == \
            evaluate(patched, patched_net, lambda item: words.get(leaf_key("patched", item), 0), {})
    finally:
        SAMPLES = saved


exhaustive_count, too_wide = 0, []
for key in sorted(release_ends):
    if key in changed or key not in patched_ends or key[0] == "port":
        continue
    cell, pin = key
    release_net = release.cells[cell][1][pin]
    patched_net = patched.cells[patched_cell(cell)][1][pin]
    leaves = {leaf_key("release", leaf) for leaf in cone_leaves(release, release_net, {}) if leaf not in ("const", "undriven")}
    leaves |= {leaf_key("patched", leaf) for leaf in cone_leaves(patched, patched_net, {}) if leaf not in ("const", "undriven")}
    if not in_patched_module(cell) and not all(leaf[0] == "port" or in_patched_module(leaf[1]) for leaf in leaves):
        continue
    if len(leaves) > EXHAUSTIVE_LEAVES:
        too_wide.append(f"{cell}/{pin}")
        continue
    exhaustive_count += 1
    if not exhaustive(key, release_net, patched_net, sorted(leaves, key=str)):
        changed.add(key)
print(f"eco_netlist: {exhaustive_count} endpoints of the patched modules compared over all leaf values; "
      f"{len(too_wide)} with over {EXHAUSTIVE_LEAVES} leaves by random words only: {' '.join(too_wide)}")
changed = sorted(changed)
added = sorted(key for key in patched_ends if key not in release_ends)
lost = sorted(key for key in release_ends if key not in patched_ends)
if lost:
    fail(f"release endpoints missing in the patched netlist: {lost[:10]}")
print(f"eco_netlist: {len(changed)} endpoints with changed logic: {', '.join('/'.join(k) for k in changed)}")


# Cells to copy: the patched cones of the changed and new endpoints, cut at state cells and ports
copy_cells = set()
net_refs = {}


def net_ref(net):
    if net.startswith("const:"):
        return net
    cell, pin = patched.driver[net]
    if cell == "port":
        return f"port:{pin}"
    if not patched.combinational(cell):
        if cell in new_registers:
            return f"new:{net}"
        return f"pin:{mapping.get(cell, cell)}/{pin}"
    return f"new:{net}"


def collect(net):
    stack = [net]
    while stack:
        current = stack.pop()
        if current.startswith("const:") or current not in patched.driver:
            continue
        cell, _ = patched.driver[current]
        if cell == "port" or not patched.combinational(cell) or cell in copy_cells:
            continue
        copy_cells.add(cell)
        master, pins = patched.cells[cell]
        stack += [n for p, n in pins.items() if pin_info(master, p)[0] != "output"]


endpoint_edits = []
for key in changed + added:
    if key[0] == "port":
        fail(f"output port {key[1]} changed, which the edit does not handle")
    cell, pin = key
    if cell in new_registers and pin in ("CLK", "SE", "SI"):
        # The stage clocks and stitches new registers from the start's own nets.
        continue
    source = patched_cell(cell) if cell not in new_registers else cell
    net = patched.cells[source][1][pin]
    collect(net)
    if cell not in new_registers:
        endpoint_edits.append({"cell": cell, "pin": pin, "net": net_ref(net)})

cells = []
for name in sorted(copy_cells) + new_registers:
    master, pins = patched.cells[name]
    connections = {}
    for pin, net in pins.items():
        if name in new_registers and pin in ("CLK", "SE", "SI"):
            continue
        connections[pin] = net_ref(net) if pin_info(master, pin)[0] != "output" else f"new:{net}"
    entry = {"name": name, "master": master, "pins": connections}
    if name in new_registers:
        clock_net = pins["CLK"]
        partners = sorted(mapping.get(c, c) for c, p in patched.loads[clock_net]
                          if c != "port" and c not in new_registers and patched.flop(c))
        if not partners:
            fail(f"no existing register shares the clock of {name}")
        entry["clock_partners"] = partners
        entry["register"] = True
    cells.append(entry)

# new nets that only the copied cells drive must have a driver among them
driven = {ref for entry in cells for pin, ref in entry["pins"].items()
          if pin_info(entry["master"], pin)[0] == "output"}
for entry in cells:
    for pin, ref in entry["pins"].items():
        if ref.startswith("new:") and ref not in driven:
            fail(f"{entry['name']}/{pin} reads {ref}, which no copied cell drives")
for edit in endpoint_edits:
    if edit["net"].startswith("new:") and edit["net"] not in driven:
        fail(f"{edit['cell']}/{edit['pin']} reads {edit['net']}, which no copied cell drives")

json.dump({"renamed": renamed, "new_registers": new_registers, "changed": ["/".join(k) for k in changed],
           "cells": cells, "endpoints": endpoint_edits}, open(args.edit, "w"), indent=1)

# patched netlist with the release's register names, for the equivalence check
text = open(args.patched).read()
temporary = {}
for number, (old, new) in enumerate(sorted(renamed.items())):
    pattern = re.compile(rf"(^\s*\S+\s+){re.escape(old)}(\s*\()", re.M)
    text, count = pattern.subn(rf"\g<1>__eco_rename_{number}\g<2>", text)
    if count != 1:
        fail(f"register {old} found {count} times in {args.patched}")
    temporary[f"__eco_rename_{number}"] = new
for placeholder, new in temporary.items():
    text = re.sub(rf"(^\s*\S+\s+){placeholder}(\s*\()", rf"\g<1>{new}\g<2>", text, flags=re.M)
open(args.mapped, "w").write(text)

masters = Counter(entry["master"] for entry in cells)
with open(args.report, "w") as stream:
    stream.write(f"registers: {len(mapping)} mapped ({len(renamed)} renamed back), {len(new_registers)} new\n")
    for old, new in sorted(renamed.items(), key=lambda item: item[1]):
        if group_of(old, True) != group_of(new, False) or old.split('_reg_')[0] != new.split('_reg_')[0]:
            stream.write(f"renamed {old} -> {new}\n")
    stream.write(f"new registers: {' '.join(new_registers)}\n")
    stream.write(f"changed endpoints: {' '.join('/'.join(k) for k in changed)}\n")
    stream.write(f"cells to copy: {len(cells)} ({len(new_registers)} registers)\n")
    for master, count in sorted(masters.items()):
        stream.write(f"  {master} {count}\n")
print(open(args.report).read())
