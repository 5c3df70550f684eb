#!/usr/bin/env python3
"""Four-state simulation models of the ASAP7 cells."""

import argparse
import re
import sys
from pathlib import Path

# Kit files with combinational models, written for the RVT cells
COMBINATIONAL = ["AO", "OA", "INVBUF", "SIMPLE"]

# Registers as (name pattern, output, inputs, next value, clock edge)
REGISTERS = [
    (r"^DFFHQNx\d", "QN", ["D", "CLK"], "~D", "rise"),
    (r"^DFFHQx\d", "Q", ["D", "CLK"], "D", "rise"),
    (r"^DFFLQNx\d", "QN", ["D", "CLK"], "~D", "fall"),
    (r"^DFFLQx\d", "Q", ["D", "CLK"], "D", "fall"),
    (r"^SDFHx\d", "QN", ["D", "SE", "SI", "CLK"], "~(SE ? SI : D)", "rise"),
    (r"^SDFLx\d", "QN", ["D", "SE", "SI", "CLK"], "~(SE ? SI : D)", "fall"),
]

# Latches as (name pattern, transparent clock level)
LATCHES = [
    (r"^DHLx\d", "1"),
    (r"^DLLx\d", "0"),
]

# A clock edge from or to an unknown level may or may not have happened, so
# the register keeps its value only where the new value equals it and
# becomes unknown elsewhere. The kit's own models would do the same, but
# take their inputs through wires that only their timing checks drive.
REGISTER = """module {name} ({ports});
  output reg {output};
  input {inputs};
  wire captured = {next};
  reg clock_before;
  always @(CLK) begin
    if (clock_before === 1'b{before} && CLK === 1'b{after})
      {output} <= captured;
    else if (clock_before !== 1'b{after} && CLK !== 1'b{before} && {output} !== captured)
      {output} <= 1'bx;
    clock_before = CLK;
  end
endmodule
"""

LATCH = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D)
    if (CLK === 1'b{level})
      Q <= D;
    else if (CLK !== 1'b{closed} && Q !== D)
      Q <= 1'bx;
endmodule
"""

# The enable latch is open while CLK is low. Nonblocking updates keep a
# zero-delay clock tree from racing the enables.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable <= ENA | SE;
    else if (CLK !== 1'b1 && enable !== (ENA | SE))
      enable <= 1'bx;
  assign GCLK = CLK & enable;
endmodule
"""


def remove_blocks(text, start, end):
    return re.sub(rf"^\s*{start}\b.*?^\s*{end}\b[^\n]*\n", "", text, flags=re.S | re.M)


def read_lef_cells(path):
    """Map each cell of a LEF file to whether it has a signal or clock pin."""
    cells = {}
    cell = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            cell = words[1]
            cells[cell] = False
        elif cell and words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        elif cell and pin and words[0] == "USE" and words[1].rstrip(";") in ("SIGNAL", "CLOCK"):
            cells[cell] = True
        elif cell and words[0] == "END" and len(words) == 2:
            if words[1] == pin:
                pin = None
            elif words[1] == cell:
                cell = None
    return cells


def sequential_model(cell, base):
    if base.startswith("ICG"):
        return CLOCK_GATE.format(name=cell)
    for pattern, level in LATCHES:
        if re.match(pattern, base):
            return LATCH.format(name=cell, level=level, closed="0" if level == "1" else "1")
    for pattern, output, inputs, next_value, edge in REGISTERS:
        if re.match(pattern, base):
            before, after = ("0", "1") if edge == "rise" else ("1", "0")
            return REGISTER.format(name=cell, ports=", ".join([output] + inputs), output=output,
                                   inputs=", ".join(inputs), next=next_value,
                                   before=before, after=after)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="ASAP7 platform folder")
    parser.add_argument("--vt", nargs="+", default=["L", "SL", "R"], help="cell name suffixes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the combinational models without primitives and timing
    kit = Path(args.kit)
    combinational = ""
    for group in COMBINATIONAL:
        files = sorted((kit / "verilog" / "stdcell").glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            print(f"cell_models: FAIL, expected one {group} model file, found {len(files)}",
                  file=sys.stderr)
            return 1
        text = remove_blocks(files[0].read_text(), "primitive", "endprimitive")
        text = remove_blocks(text, "specify", "endspecify")
        combinational += re.sub(r"^`timescale.*$", "", text, flags=re.M)
    kit_cells = set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", combinational, flags=re.M))

    # Add the registers, clock gates and physical cells of every threshold voltage
    models = ["`timescale 1ns/1ps"]
    sequential = 0
    physical = 0
    skipped = []
    for vt in args.vt:
        models.append(combinational.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
        lef = kit / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        for cell, has_signals in sorted(read_lef_cells(lef).items()):
            base = cell.rsplit("_ASAP7_75t_", 1)[0]
            if base in kit_cells:
                continue
            if not has_signals:
                models.append(f"module {cell};\nendmodule\n")
                physical += 1
                continue
            model = sequential_model(cell, base)
            if model is None:
                skipped.append(cell)
                continue
            models.append(model)
            sequential += 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(models))
    print(f"cell_models: {len(kit_cells) * len(args.vt)} kit models, {sequential} registers, "
          f"latches and clock gates, {physical} physical cells in {out}")
    if skipped:
        print(f"cell_models: no model for {' '.join(skipped)}, a netlist using them will not build")
    return 0


if __name__ == "__main__":
    sys.exit(main())
