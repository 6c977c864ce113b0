# Shift a random pattern through every scan chain of a netlist
import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
parser.add_argument("--build", required=True)
parser.add_argument("--off-chain", nargs="*", default=[],
                    help="flops that must stay off the chains, such as reset synchronizers with an asynchronous clear")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL: {message}")


# Verilog reading
def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else re.sub(r"\s+", "", text)


def declare(module, text):
    direction = width = None
    for piece in text.split(","):
        match = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?(?:(?:wire|reg|logic)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*",
                             piece)
        if match is None:
            continue
        if match[1]:
            direction = match[1]
            width = (int(match[2]), int(match[3])) if match[2] else None
        if direction:
            module["ports"][match[4]] = (direction, width)


def read_verilog(path, modules, models):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|`[^\n]*", "", Path(path).read_text(), flags=re.S)
    module = None
    for statement in text.split(";"):
        words = statement.split()
        if words[:1] == ["endmodule"]:
            module = None
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            name = words[1].split("(")[0]
            module = modules[name] = {"ports": {}, "insts": {}, "assigns": [], "model": models}
            if "(" in statement:
                declare(module, statement[statement.index("(") + 1:statement.rindex(")")])
        elif module is None:
            if not models:
                fail(f"{path}: text outside a module: {statement.strip()[:60]}")
        elif words[0] in ("input", "output", "inout"):
            declare(module, statement)
        elif models or words[0] == "wire":
            continue
        elif words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=")
            module["assigns"].append((net_name(left), net_name(right)))
        else:
            match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*", statement, re.S)
            if match is None:
                fail(f"{path}: statement not understood: {statement.strip()[:60]}")
            pins = re.findall(r"\.(\\\S+|[^\s(]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match[3])
            module["insts"][net_name(match[2])] = {"cell": match[1], "pins": pins}


modules = {}
for path in args.models:
    read_verilog(path, modules, True)
for path in args.netlists:
    read_verilog(path, modules, False)
if args.top not in modules:
    fail(f"module {args.top} is not in {args.netlists}")


# connections of a design module, bit by bit
def connect(name):
    module = modules[name]
    if "loads" in module:
        return module
    module["loads"] = {}
    for inst_name, inst in module["insts"].items():
        cell = modules.get(inst["cell"])
        if cell is None:
            fail(f"no model for cell {inst['cell']} ({name}/{inst_name})")
        inst["net"] = {}
        for pin, text in inst["pins"]:
            pin = net_name(pin)
            base = pin.split("[")[0]
            if base not in cell["ports"]:
                fail(f"{inst['cell']} has no pin {pin} ({name}/{inst_name})")
            direction, width = cell["ports"][base]
            nets = [net_name(n) for n in text.strip("{}").split(",")] if text else []
            pin_bits = [pin] if "[" in pin else bits(pin, width)
            if len(nets) == 1 and len(pin_bits) > 1:
                nets = bits(nets[0], width)
            for pin_bit, net in zip(pin_bits, nets):
                inst["net"][pin_bit] = net
                if direction == "input":
                    module["loads"].setdefault(net, []).append((inst_name, pin_bit))
    for left, right in module["assigns"]:
        module["loads"].setdefault(right, []).append(("=", left))
    return module


# scan inputs that a net reaches through buffers, inverters and lockup latches
def reach(name, net):
    module = connect(name)
    found = []
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        if net.startswith("scan_out[") and net.split("[")[0] in module["ports"]:
            found.append(("port", net, None, inverted))
        for inst_name, pin in module["loads"].get(net, []):
            if inst_name == "=":
                stack.append((pin, inverted))
                continue
            inst = module["insts"][inst_name]
            cell = inst["cell"]
            if re.match(r"(BUF|HB\d|INV|CKINV)", cell):
                output = inst["net"].get("Y")
                if output:
                    stack.append((output, inverted ^ ("INV" in cell)))
            elif re.match(r"(DLL|DHL)", cell) and pin == "D":
                stack.append((inst["net"].get("Q"), inverted))
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", inst_name, pin, inverted))
            elif not modules[cell]["model"] and pin.startswith("scan_in["):
                found.append(("block", inst_name, pin, inverted))
    return found


def all_flops(name, prefix=""):
    module = connect(name)
    found = []
    for inst_name, inst in module["insts"].items():
        if re.match(r"(SDF|DFF)", inst["cell"]):
            found.append(prefix + inst_name)
        elif not modules[inst["cell"]]["model"]:
            found += all_flops(inst["cell"], f"{prefix}{inst_name}/")
    return found


# chains from the netlist
expected = []
blocks = []
seen = set()
for chain in range(args.chains):
    name, prefix, net, parity, flops, above = args.top, "", f"scan_in[{chain}]", 0, 0, []
    blocks.append([])
    while True:
        found = reach(name, net)
        where = f"chain {chain}, after {flops} flops, net {prefix}{net}"
        if len(found) != 1:
            fail(f"{where} reaches {len(found)} scan inputs: {[f[1] for f in found][:4]}")
        kind, inst_name, pin, inverted = found[0]
        parity ^= inverted
        if kind == "flop":
            if prefix + inst_name in seen:
                fail(f"{where}: {prefix}{inst_name} is on a chain already")
            seen.add(prefix + inst_name)
            flops += 1
            parity ^= 1
            net = modules[name]["insts"][inst_name]["net"].get("QN")
        elif kind == "block":
            blocks[chain].append(f"{prefix}{inst_name}/{pin}")
            above.append((name, prefix, inst_name))
            name, prefix, net = modules[name]["insts"][inst_name]["cell"], f"{prefix}{inst_name}/", pin
        elif above:
            name, prefix, block = above.pop()
            net = modules[name]["insts"][block]["net"].get(inst_name)
        elif inst_name != f"scan_out[{chain}]":
            fail(f"{where}: chain ends at {inst_name}")
        else:
            break
        if net is None:
            fail(f"{where}: {kind} {inst_name} has its output unconnected")
    expected.append((flops, parity))

# every flop on a chain, but those named to stay off
flops_all = [name.replace("\\", "") for name in all_flops(args.top)]
seen_names = {name.replace("\\", "") for name in seen}
off_chain = sorted(set(flops_all) - seen_names)
unexpected = [name for name in off_chain if name not in args.off_chain]
if unexpected:
    fail(f"{len(unexpected)} of {len(flops_all)} flops are on no chain: {unexpected[:4]}")
for name in args.off_chain:
    if name not in off_chain:
        fail(f"{name} should stay off the chains but is {'on one' if name in seen_names else 'not in the netlist'}")
if off_chain:
    print(f"off the chains as listed: {' '.join(off_chain)}")

# testbench
# The pattern runs 256 cycles beyond the longest chain, and only those cycles are compared.
margin = 256
cycles = max(length for length, _ in expected) + margin
build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
(build / "scan_shift_tb.sv").write_text(f"""// Generated by scripts/scan_shift.py
`timescale 1ns / 1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic [{args.chains - 1}:0] scan_in = '0;
  logic [{args.chains - 1}:0] sampled;
  wire [{args.chains - 1}:0] scan_out;

  {args.top} dut (.clk(clk), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  always #5 clk = !clk;

  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      scan_in = {args.chains}'($urandom);
      $display("SHIFT %b %b", scan_in, sampled);
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
""")

# simulation
command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--timescale", "1ns/1ps",
           "--top-module", "scan_shift_tb", "-Mdir", str(build / "obj"), "-o", "scan_shift",
           str(build / "scan_shift_tb.sv"), *args.models, *args.netlists]
try:
    with open(build / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if built.returncode:
        fail(f"verilator stopped ({build / 'build.log'})")
    ran = subprocess.run([str(build / "obj" / "scan_shift")], capture_output=True, text=True, timeout=1200)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(str(error))
(build / "run.log").write_text(ran.stdout + ran.stderr)
if ran.returncode:
    fail(f"simulation exited with {ran.returncode} ({build / 'run.log'})")

shifted_in, shifted_out = [], []
for line in ran.stdout.splitlines():
    match = re.fullmatch(r"SHIFT ([01]+) ([01xz]+)", line)
    if match and len(match[1]) == len(match[2]) == args.chains:
        shifted_in.append(match[1][::-1])
        shifted_out.append(match[2][::-1])
    elif line != "SHIFT END" and not line.startswith("- "):
        fail(f"simulation line not understood: {line[:80]}")
if "SHIFT END" not in ran.stdout or len(shifted_in) != cycles:
    fail(f"simulation ended after {len(shifted_in)} of {cycles} cycles")

# each chain against its length
failures = 0
print(f"{'chain':>5} {'flops':>6}  {'through':<20} result")
for chain, (length, parity) in enumerate(expected):
    sent = "".join(row[chain] for row in shifted_in)
    seen_out = "".join(row[chain] for row in shifted_out)
    flipped = sent.translate(str.maketrans("01", "10"))
    want = flipped if parity else sent
    through = " ".join(blocks[chain]) or "-"
    if seen_out[length:] == want[:cycles - length]:
        print(f"{chain:>5} {length:>6}  {through:<20} out after {length} cycles{', inverted' if parity else ''}")
        continue
    failures += 1
    delays = [d for d in range(cycles - margin // 2) if seen_out[d:] in (sent[:cycles - d], flipped[:cycles - d])]
    print(f"{chain:>5} {length:>6}  {through:<20} FAIL, pattern seen after {delays[:1] or 'no delay'}")

lengths = [length for length, _ in expected]
print(f"{len(seen)} flops on {args.chains} chains, {min(lengths)} to {max(lengths)} a chain")
if failures:
    fail(f"{failures} chains did not shift")
print("SCAN PASS")
