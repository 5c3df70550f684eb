#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells for every threshold voltage."""

import argparse
import re
import sys
from pathlib import Path

# Combinational models of the kit, written for the RVT cells
COMBINATIONAL = ["AO", "OA", "INVBUF", "SIMPLE"]

# The kit's register models take their inputs through wires that only its
# timing checks drive, so registers, latches and clock gates are modelled
# here. Nonblocking assignments keep clock buffers of zero delay from racing
# the data.
SEQUENTIAL = [
    (r"^DFFHQNx\d", "QN", "D CLK", "always @(posedge CLK) QN <= ~D;"),
    (r"^DFFHQx\d", "Q", "D CLK", "always @(posedge CLK) Q <= D;"),
    (r"^DFFLQNx\d", "QN", "D CLK", "always @(negedge CLK) QN <= ~D;"),
    (r"^DFFLQx\d", "Q", "D CLK", "always @(negedge CLK) Q <= D;"),
    (r"^SDFHx\d", "QN", "D SE SI CLK", "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"^SDFLx\d", "QN", "D SE SI CLK", "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"^DHLx\d", "Q", "D CLK", "always @(CLK or D) if (CLK) Q <= D;"),
    (r"^DLLx\d", "Q", "D CLK", "always @(CLK or D) if (!CLK) Q <= D;"),
]

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def strip_blocks(text, start, end):
    return re.sub(rf"^\s*{start}\b.*?^\s*{end}\b[^\n]*\n", "", text, flags=re.S | re.M)


def lef_cells(path):
    """Cell names and whether each has a signal pin."""
    cells = {}
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                cells[name] = False
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("SIGNAL", "CLOCK"):
                cells[name] = True
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="ASAP7 platform folder")
    parser.add_argument("--vt", nargs="+", default=["L", "SL", "R"], help="cell name suffixes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    stdcell = kit / "verilog" / "stdcell"
    combinational = ""
    for group in COMBINATIONAL:
        matches = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(matches) != 1:
            print(f"cell_models: no single {group} model in {stdcell}", file=sys.stderr)
            return 1
        text = matches[0].read_text()
        text = strip_blocks(text, "primitive", "endprimitive")
        text = strip_blocks(text, "specify", "endspecify")
        combinational += text
    modelled = set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", combinational, flags=re.M))

    out = ["`timescale 1ns/1ps"]
    counts = {"kit": 0, "sequential": 0, "physical": 0}
    for vt in args.vt:
        out.append(combinational.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
                   .replace("`timescale 1ns/10ps", ""))
        counts["kit"] += len(modelled)
        lef = kit / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        for cell, has_signals in sorted(lef_cells(lef).items()):
            base = cell.rsplit("_ASAP7_75t_", 1)[0]
            if base in modelled:
                continue
            if not has_signals:
                out.append(f"module {cell};\nendmodule\n")
                counts["physical"] += 1
            elif base.startswith("ICG"):
                out.append(CLOCK_GATE.format(name=cell))
                counts["sequential"] += 1
            else:
                for pattern, output, inputs, body in SEQUENTIAL:
                    if re.match(pattern, base):
                        ports = ", ".join([output] + inputs.split())
                        out.append(f"module {cell} ({ports});\n  output reg {output};\n"
                                   f"  input {', '.join(inputs.split())};\n  {body}\nendmodule\n")
                        counts["sequential"] += 1
                        break

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out))
    print(f"cell_models: {counts['kit']} kit models, {counts['sequential']} registers and "
          f"clock gates, {counts['physical']} physical cells for {' '.join(args.vt)} "
          f"in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
