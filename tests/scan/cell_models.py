#!/usr/bin/env python3
"""Writes Verilog models of the ASAP7 cells: logic cells from their Liberty functions, flops
and clock gates by hand.

cell_models.py OUT.v
"""

import gzip
import os
import re
import sys

VTS = ("LVT", "RVT", "SLVT")
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))

# The kit's Verilog models cover the RVT cells only and build their flops from UDP tables,
# which Verilator does not read, so the sequential cells that the flow uses are written
# here for every Vt and size. A clock edge through an unknown keeps the state only where
# the next state equals it, as in the kit's tables.
SCAN_FLOP = """
module {cell} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  wire next = ~(SE ? SI : D);
{edge}endmodule
"""

FLOP = """
module {cell} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  wire next = ~D;
{edge}endmodule
"""

EDGE = """`ifdef VERILATOR
  always @(posedge CLK) QN <= next;
`else
  reg last;
  always @(CLK) begin
    if (last === 1'b0 && CLK === 1'b1) QN <= next;
    else if (last !== 1'b1 && CLK !== 1'b0 && last !== CLK) QN <= QN === next ? QN : 1'bx;
    last = CLK;
  end
`endif
"""

RESET_FLOP = """
module {cell} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
"""

CLOCK_GATE = """
module {cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

SEQUENTIAL = (
    [(SCAN_FLOP, f"SDFHx{size}") for size in ("1", "2", "3", "4")]
    + [(FLOP, f"DFFHQNx{size}") for size in ("1", "2", "3")]
    + [(RESET_FLOP, "DFFASRHQNx1")]
    + [(CLOCK_GATE, f"ICGx{size}") for size in ("1", "2", "2p67DC", "3", "4", "4DC", "5", "5p33DC", "6p67DC", "8DC")]
)


def liberty_cells(path):
    """{cell: {output pin: function}} and {cell: [input pins]} of one Liberty file."""
    functions, inputs = {}, {}
    depth = 0
    cell = pin = None
    direction = function = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        for line in text:
            stripped = line.strip()
            if depth == 1 and stripped.startswith("cell ("):
                cell = stripped[6:stripped.index(")")]
                functions[cell], inputs[cell] = {}, []
            elif depth == 2 and cell and stripped.startswith("pin ("):
                pin = stripped[5:stripped.index(")")]
                direction = function = None
            elif depth == 3 and pin:
                match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', stripped)
                if match and match[1] == "direction":
                    direction = match[2]
                elif match:
                    function = match[2]
            depth += line.count("{") - line.count("}")
            if pin and depth == 2:
                if direction == "input":
                    inputs[cell].append(pin)
                elif direction == "output" and function is not None:
                    functions[cell][pin] = function
                pin = None
            if depth <= 1:
                cell = None
    return functions, inputs


def verilog_expression(function, cell):
    if re.search(r"[^A-Za-z0-9_ !*+^()]", function) or re.search(r"[\w)]\s+[\w(!]", function):
        raise ValueError(f"{cell}: cannot read the function {function!r}")
    if function in ("0", "1"):
        return "1'b" + function
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def main(arguments):
    if len(arguments) != 1:
        sys.exit(__doc__)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    lines = ["// Models of the ASAP7 cells, written by tests/scan/cell_models.py", "`timescale 1ns/1ps"]
    count = 0
    for vt in VTS:
        for group, date in GROUPS:
            path = os.path.join(platform, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz")
            functions, inputs = liberty_cells(path)
            for cell, outputs in functions.items():
                if not outputs:
                    continue
                ports = list(outputs) + inputs[cell]
                lines.append(f"\nmodule {cell} ({', '.join(ports)});")
                lines.append(f"  output {', '.join(outputs)};")
                if inputs[cell]:
                    lines.append(f"  input {', '.join(inputs[cell])};")
                for pin, function in outputs.items():
                    lines.append(f"  assign {pin} = {verilog_expression(function, cell)};")
                lines.append("endmodule")
                count += 1
        suffix = {"LVT": "L", "RVT": "R", "SLVT": "SL"}[vt]
        for template, name in SEQUENTIAL:
            lines.append(template.format(cell=f"{name}_ASAP7_75t_{suffix}", edge=EDGE))
    if count < 300:
        sys.exit(f"cell_models: only {count} logic cells found under {platform}")
    with open(arguments[0], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cell_models: {count} logic cells, and {len(SEQUENTIAL)} sequential cells for each of {len(VTS)} Vt flavours")


if __name__ == "__main__":
    main(sys.argv[1:])
