#!/usr/bin/env python3
"""Netlist copy with one output driven by a register that no reset reaches."""

import argparse
import re
import sys
from pathlib import Path

DRIVER_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", default="ctl_irq", help="scalar output port to take over")
    parser.add_argument("--clock", default="ctl_clk", help="clock port of the added register")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    port = re.escape(args.port)

    # Cut the port from its driver
    connection = re.compile(rf"\.(\w+)\(\s*{port}\s*\)")
    drivers = [match for match in connection.finditer(text) if match.group(1) in DRIVER_PINS]
    if len(drivers) != 1:
        print(f"xprop_unreset_output: FAIL, {len(drivers)} drivers of {args.port} found",
              file=sys.stderr)
        return 1
    driver = drivers[0]
    cut = f"xprop_cut_{args.port}"
    text = text[:driver.start()] + f".{driver.group(1)}({cut})" + text[driver.end():]

    # Declare the new nets beside the port
    declaration = re.search(rf"^\s*output\s+{port}\s*;\n", text, flags=re.M)
    if declaration is None:
        print(f"xprop_unreset_output: FAIL, no scalar output {args.port}", file=sys.stderr)
        return 1
    nets = "".join(f" wire {name};\n" for name in (cut, "xprop_hold_d", "xprop_hold_qn"))
    text = text[:declaration.end()] + nets + text[declaration.end():]

    # Drive the port from a register that only holds its own value
    register = (
        " INVx1_ASAP7_75t_L xprop_hold_inverter (.A(xprop_hold_qn),\n"
        "    .Y(xprop_hold_d));\n"
        f" DFFHQNx1_ASAP7_75t_L xprop_hold_register (.CLK({args.clock}),\n"
        "    .D(xprop_hold_d),\n"
        "    .QN(xprop_hold_qn));\n"
        " BUFx2_ASAP7_75t_L xprop_hold_output (.A(xprop_hold_qn),\n"
        f"    .Y({args.port}));\n"
    )
    end = text.rindex("endmodule")
    text = text[:end] + register + text[end:]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"xprop_unreset_output: {args.port} now follows a register on {args.clock} "
          f"without reset, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
