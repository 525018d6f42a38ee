#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# many_cells.py  Synthesized netlist case with one cell too many
# -----------------------------------------------------------------------------
# Writes a netlist of the given design with one inverter more than the cell
# ceiling of its locked limits, for check-targets-bad.
import sys
import tomllib

limits, design, target = sys.argv[1:4]
with open(limits, "rb") as handle:
    count = tomllib.load(handle)["cells"] + 1

lines = [f"module {design} (clk);", "  input clk;"]
lines += [f"  INVx1_ASAP7_75t_R cell_{index} (.A(clk), .Y());" for index in range(count)]
lines.append("endmodule")
open(target, "w").write("\n".join(lines) + "\n")
