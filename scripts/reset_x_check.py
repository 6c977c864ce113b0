# Four-state reset simulation of fbc_top in Icarus, on the RTL or on netlists
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--design", default="designs/fbc_top.json")
parser.add_argument("--models", nargs="*", default=["tests/models/fakeram_256x64.v", "tests/models/asap7_icg.v"])
parser.add_argument("--netlists", nargs="*", help="netlists in place of the RTL")
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL: {message}")


sources = args.netlists or json.load(open(args.design))["files"]
missing = [path for path in [*args.models, *sources] if not Path(path).is_file()]
if missing:
    fail(f"missing {missing}")

build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
try:
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(build / "reset_x.vvp"), "-s", "reset_x_tb",
                               "tests/reset_x_tb.sv", *args.models, *sources],
                              capture_output=True, text=True, timeout=1800)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        refused = [line for line in compiled.stderr.splitlines() if "error" in line or "sorry" in line]
        fail("iverilog refuses the sources:\n" + "\n".join(refused[:20]))
    ran = subprocess.run(["vvp", "-n", str(build / "reset_x.vvp")], capture_output=True, text=True, timeout=3600)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(str(error))
(build / "run.log").write_text(ran.stdout + ran.stderr)
if ran.returncode:
    fail(f"vvp exited with {ran.returncode} ({build / 'run.log'})")

# bench output
unknown = []
summary = None
for line in ran.stdout.splitlines():
    if line.startswith("RESETX unknown "):
        unknown.append(line.split(" ", 2)[2])
    elif match := re.fullmatch(r"RESETX checked (\d+) samples, (\d+) unknown", line):
        summary = (int(match[1]), int(match[2]))
    elif not re.fullmatch(r".*: \$finish called at \d+ .*", line):
        fail(f"simulation line not understood: {line[:80]}")
if summary is None:
    fail(f"the simulation ended without its summary ({build / 'run.log'})")
if summary[0] == 0 or summary[1] != len(unknown):
    fail(f"summary {summary} disagrees with {len(unknown)} reported samples")

for line in unknown[:20]:
    print(line)
print(f"{summary[0]} samples of the control outputs, {summary[1]} unknown")
if unknown:
    fail(f"control outputs are unknown after reset ({len(unknown)} samples)")
print("RESETX PASS")
