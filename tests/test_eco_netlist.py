# The ECO's register name map on two small netlists: a patch that shifts the source lines maps back,
# and one that drops a register stops the stage
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "top" / "eco_netlist.py"

LIBERTY = """
library (small) {
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQ, IQN) { next_state : "(D * !SE) + (SI * SE)"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""


def netlist(flops, extra=""):
    # flops: (name, D net, QN net); a toggle pair behind an AND of the port
    lines = ["module fbc_top (clk, a, y);", "  input clk;", "  input a;", "  output y;"]
    nets = {net for _, d, q in flops for net in (d, q)}
    lines += [f"  wire {net};" for net in sorted(nets)]
    for name, d, q in flops:
        lines.append(f"  SDFHx1_ASAP7_75t_L {name} (.CLK(clk), .D({d}), .QN({q}), .SE(1'b0), .SI(1'b0));")
    lines.append(extra)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


RELEASE = netlist([("fbc_demo_10_reg_1", "d1", "q1"), ("fbc_demo_10_reg_2", "d2", "q2")],
                  "  AND2x2_ASAP7_75t_L g1 (.A(a), .B(q2), .Y(d1));\n"
                  "  INVx1_ASAP7_75t_L g2 (.A(q1), .Y(d2));\n"
                  "  INVx1_ASAP7_75t_L g3 (.A(q2), .Y(y));")

# three lines added above line 10, and the counter of the synthesis moved on
SHIFTED = netlist([("fbc_demo_13_reg_7", "d1", "q1"), ("fbc_demo_13_reg_8", "d2", "q2")],
                  "  AND2x2_ASAP7_75t_L g1 (.A(a), .B(q2), .Y(d1));\n"
                  "  INVx1_ASAP7_75t_L g2 (.A(q1), .Y(d2));\n"
                  "  INVx1_ASAP7_75t_L g3 (.A(q2), .Y(y));")

# the second register is gone
DROPPED = netlist([("fbc_demo_13_reg_7", "d1", "q1")],
                  "  AND2x2_ASAP7_75t_L g1 (.A(a), .B(q1), .Y(d1));\n"
                  "  INVx1_ASAP7_75t_L g3 (.A(q1), .Y(y));")

PATCH = """--- a/rtl/fbc_demo.sv
+++ b/rtl/fbc_demo.sv
@@ -2,2 +2,5 @@
 module fbc_demo;
+  logic added_one;
+  logic added_two;
+  logic added_three;
 endmodule
"""


def run(tmp_path, patched):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "release.v").write_text(RELEASE)
    (tmp_path / "patched.v").write_text(patched)
    (tmp_path / "demo.patch").write_text(PATCH)
    return subprocess.run([sys.executable, str(SCRIPT), "--release", str(tmp_path / "release.v"),
                           "--patched", str(tmp_path / "patched.v"), "--patch", str(tmp_path / "demo.patch"),
                           "--liberty", str(tmp_path / "cells.lib"), "--mapped", str(tmp_path / "mapped.v"),
                           "--edit", str(tmp_path / "edit.json"), "--report", str(tmp_path / "report.txt")],
                          capture_output=True, text=True)


def test_shifted_lines_map_back(tmp_path):
    result = run(tmp_path, SHIFTED)
    assert result.returncode == 0, result.stdout + result.stderr
    mapped = (tmp_path / "mapped.v").read_text()
    assert "fbc_demo_10_reg_1 (" in mapped and "fbc_demo_10_reg_2 (" in mapped
    assert "0 endpoints with changed logic" in result.stdout


def test_unmatched_register_stops(tmp_path):
    result = run(tmp_path, DROPPED)
    assert result.returncode != 0
    assert "release registers match no patched register" in result.stdout + result.stderr
