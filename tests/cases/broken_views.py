#!/usr/bin/env python3
"""Copies of the hand-off views with one fault for each view check"""

import argparse
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

VIEWS = ["opn.gds", "opn.lef", "opn_ss.lib", "opn_tt.lib", "opn_ff.lib", "opn.v", "opn.spef",
         "opn_func.sdc", "opn_shift.sdc"]

# What the check logs must show for each folder of broken views: the start
# of the failing line and a detail that the fault must put on that line
EXPECTED = {
    "views": [
        ("check_layout: FAIL opn.gds top cell is opn", "top cells opn_top"),
        ("check_layout: FAIL opn.gds bounding box", "(0,0;185.468,139.32)"),
        ("check_layout: FAIL opn.gds has no shape above M7", "M8 (80/0) 1 shapes"),
        ("check_layout: FAIL opn.gds SRAM cell fakeram7_256x34 present and empty", "1 shapes"),
        ("check_abstract: FAIL opn.lef macro opn is a BLOCK", "class CORE"),
        ("check_abstract: FAIL opn.lef size", "180.468 by 139.0 um"),
        ("check_abstract: FAIL opn.lef pins match the netlist", "missing 1 (scan_out[15])"),
        ("check_abstract: FAIL opn.lef pin edges", "off every edge (ctl_ack"),
        ("check_abstract: FAIL opn.lef pin edges", "1 on another edge (ring_in_tag[0] on west)"),
        ("check_abstract: FAIL opn.lef pin layers", "1 elsewhere (res_c0_0_valid on M5)"),
        ("check_abstract: FAIL opn.lef supply pin VDD on M7", "17 shapes on M6"),
        ("check_abstract: FAIL opn.lef blocks every routing layer up to M7", "1 open (M5)"),
        ("check_abstract: FAIL opn.lef has no shape above M7", "1 shapes above (M8)"),
        ("check_models: FAIL opn_ss.lib arcs", "1 missing (ctl_req hold)"),
        ("check_models: FAIL opn_ss.lib meets the budgets", "short at 1 ports (ring_in_data[5] setup)"),
        ("check_models: FAIL opn_ss.lib agrees with the netlist", "beyond it at 1 ports (ring_in_data[5] setup)"),
        ("check_models: FAIL opn_tt.lib pins match the netlist", "wrong direction 1 (seq_start)"),
        ("check_views: FAIL opn_func.sdc port budgets", "1 differ (ring_in_data[7] input 700.0000)"),
        ("check_views: FAIL opn_func.sdc port budgets", "1 without a budget (res_c1_0_valid)"),
        ("check_models: FAIL opn_ss.lib arcs", "1 ports without a port delay (res_c1_0_valid)"),
        ("check_views: FAIL func mode: opn_func.sdc reads on opn.v", "u_missing.stage1"),
        ("check_views: FAIL opn_shift.sdc stands alone", "1 driving cells"),
        ("check_views: FAIL opn_shift.sdc is the shift mode", "scan_en held at 1"),
        ("check_views: FAIL opn.spef annotates every loaded net", "20 of them loaded"),
        ("check_views: FAIL func mode: opn.spef reads", "u_missing"),
        ("check_views: FAIL shift mode: report_checks at SS", "worst setup slack -"),
    ],
    "netlist": [
        ("check_views: FAIL opn.v links against the cell libraries", "SDFHx9_ASAP7_75t_L not found"),
    ],
}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the good views")
    parser.add_argument("out", type=Path, help="folder for the broken ones")
    return parser.parse_args()


def replace_once(text, old, new, what):
    if old not in text:
        raise SystemExit(f"broken_views: {what}: {old!r} not found")
    return text.replace(old, new, 1)


def link_good(source, target, names):
    for name in names:
        path = target / name
        if path.is_symlink() or path.exists():
            path.unlink()
        path.symlink_to((source / name).resolve())


def break_gds(source, target):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()

    # Rename the top cell, and add an M8 strap that runs past the east edge
    top.name = "opn_top"
    die = top.dbbox()
    top.shapes(layout.layer(80, 0)).insert(db.DBox(die.right - 10.0, 1.0, die.right + 5.0, 1.544))

    # Draw a shape into the SRAM, which must stay empty
    sram = layout.cell("fakeram7_256x34")
    sram.shapes(layout.layer(40, 0)).insert(db.DBox(0.0, 0.0, 1.0, 1.0))
    layout.write(str(target))
    print(f"broken_views: {target.name}: top cell renamed, M8 past the east edge, a shape in the SRAM")


def break_lef(source, target):
    text = source.read_text()

    # Make the macro a core cell, shrink its outline, drop a pin, move one off
    # its edge, one to the west edge and one onto M5
    text = replace_once(text, "SIZE 180.468 BY 139.32 ;", "SIZE 180.468 BY 139.0 ;", "size")
    text = replace_once(text, "CLASS BLOCK ;", "CLASS CORE ;", "class")
    text, count = re.subn(r"\n  PIN scan_out\[15\]\n.*?\n  END scan_out\[15\]", "", text, count=1, flags=re.DOTALL)
    if not count:
        raise SystemExit("broken_views: pin scan_out[15] not found")
    pin = re.search(r"\n  PIN ctl_ack\n.*?\n  END ctl_ack", text, re.DOTALL)
    moved = re.sub(r"RECT\s+0 ", "RECT  1.0 ", pin.group(0), count=1)
    moved = re.sub(r"(RECT\s+1\.0 \S+ )(\S+)", lambda match: match.group(1) + f"{float(match.group(2)) + 1.0:.3f}",
                   moved, count=1)
    text = text.replace(pin.group(0), moved)
    pin = re.search(r"\n  PIN ring_in_tag\[0\]\n.*?\n  END ring_in_tag\[0\]", text, re.DOTALL)
    text = text.replace(pin.group(0), re.sub(r"RECT\s+180\.384 (\S+) 180\.468 ", r"RECT  0 \1 0.084 ",
                                             pin.group(0)))
    pin = re.search(r"\n  PIN res_c0_0_valid\n.*?\n  END res_c0_0_valid", text, re.DOTALL)
    text = text.replace(pin.group(0), pin.group(0).replace("LAYER M3 ;", "LAYER M5 ;"))

    # Put VDD on M6, open M5 and block part of M8
    pin = re.search(r"\n  PIN VDD\n.*?\n  END VDD", text, re.DOTALL)
    text = text.replace(pin.group(0), pin.group(0).replace("LAYER M7 ;", "LAYER M6 ;"))
    obstruction = re.search(r"\n  OBS\n.*?\n  END\n", text, re.DOTALL)
    blocked = re.sub(r"\n    LAYER M5 ;\n[^\n]*", "", obstruction.group(0), count=1)
    blocked = blocked.replace("\n  END\n", "\n    LAYER M8 ;\n     RECT  0 0 10 10 ;\n  END\n")
    text = text.replace(obstruction.group(0), blocked)
    target.write_text(text)
    print(f"broken_views: {target.name}: class CORE, lower, scan_out[15] gone, ctl_ack off the edge, "
          "ring_in_tag[0] on the west edge, res_c0_0_valid on M5, VDD on M6, M5 open, M8 blocked")


def timing_groups(lines, pin, timing_type):
    """Line ranges of the timing groups of one type in one pin's group"""
    ranges = []
    depth = 0
    pin_depth = None
    group_start = None
    for index, line in enumerate(lines):
        if pin_depth is None and re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*{{', line):
            pin_depth = depth
        elif pin_depth is not None and group_start is None and re.match(r"\s*timing\(\)\s*{", line):
            group_start = index
            group_depth = depth
        depth += line.count("{") - line.count("}")
        if group_start is not None and depth == group_depth:
            group = lines[group_start:index + 1]
            if any(f"timing_type : {timing_type};" in text for text in group):
                ranges.append((group_start, index + 1))
            group_start = None
        if pin_depth is not None and depth == pin_depth:
            break
    if not ranges:
        raise SystemExit(f"broken_views: no {timing_type} group on pin {pin}")
    return ranges


def shift_values(line, amount):
    return re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group(0)) + amount:.2f}", line)


def break_slow_model(source, target):
    lines = source.read_text().split("\n")

    # Add 300 ps to the setup time of one ring input
    for start, end in timing_groups(lines, "ring_in_data[5]", "setup_rising"):
        inside = False
        for index in range(start, end):
            if re.match(r"\s*values\(", lines[index]):
                inside = True
            if inside:
                lines[index] = shift_values(lines[index], 300.0)
                inside = not lines[index].rstrip().endswith(");")

    # Drop the hold check of ctl_req
    for start, end in reversed(timing_groups(lines, "ctl_req", "hold_rising")):
        del lines[start:end]
    target.write_text("\n".join(lines))
    print(f"broken_views: {target.name}: ring_in_data[5] setup 300 ps longer, no hold check on ctl_req")


def break_typical_model(source, target):
    text = source.read_text()
    pin = re.search(r'pin\("seq_start"\) \{\n\s*direction : input;', text)
    text = text.replace(pin.group(0), pin.group(0).replace("input", "output"))
    target.write_text(text)
    print(f"broken_views: {target.name}: seq_start an output")


def break_constraints(source_dir, target_dir):
    # Change one ring budget, drop the delays of one result port and add an
    # exception on a register that does not exist
    text = (source_dir / "opn_func.sdc").read_text()
    text, count = re.subn(r"^set_input_delay .*\[get_ports \{res_c1_0_valid\}\]\n", "", text, flags=re.MULTILINE)
    if count != 2:
        raise SystemExit(f"broken_views: {count} delays on res_c1_0_valid, not 2")
    text, count = re.subn(r"^set_input_delay 650\.0000 (.*-max .*\[get_ports \{ring_in_data\[7\]\}\])$",
                          r"set_input_delay 700.0000 \1", text, count=1, flags=re.MULTILINE)
    if not count:
        raise SystemExit("broken_views: no ring budget on ring_in_data[7]")
    text += "set_false_path -to [get_pins {u_missing.stage1$_DFF_P_/D}]\n"
    (target_dir / "opn_func.sdc").write_text(text)

    # Hold scan enable low in shift, drive it from a library cell and shift
    # at 10 GHz
    text = (source_dir / "opn_shift.sdc").read_text()
    text = replace_once(text, "create_clock -name clk -period 10000.0000", "create_clock -name clk -period 100.0000",
                        "shift clock")
    text = replace_once(text, "set_case_analysis 1 [get_ports {scan_en}]", "set_case_analysis 0 [get_ports {scan_en}]",
                        "shift mode")
    text += "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en}]\n"
    (target_dir / "opn_shift.sdc").write_text(text)
    print("broken_views: opn_func.sdc: ring_in_data[7] at 700 ps, res_c1_0_valid without delays, an exception "
          "on a missing register; "
          "opn_shift.sdc: scan_en held at 0, a driving cell, clk at 100 ps")


def break_parasitics(source, target, count=20):
    """Leave out the first nets that connect more than one pin"""
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        block = None
        for line in reader:
            if block is None and line.startswith("*D_NET ") and dropped < count:
                block = [line]
                continue
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    connections = sum(1 for text in block if text.startswith(("*I ", "*P ")))
                    if connections > 1:
                        dropped += 1
                    else:
                        writer.writelines(block)
                    block = None
                continue
            writer.write(line)

        # Add parasitics for a net that the netlist lacks
        writer.write("\n*D_NET u_missing_net 0.001\n*CONN\n*I u_missing/A I\n*CAP\n1 u_missing/A 0.001\n*END\n")
    print(f"broken_views: {target.name}: {dropped} loaded nets left out, one net added")


def break_netlist(source, target):
    text = source.read_text()
    text, count = re.subn(r"^(\s*)SDFHx1_ASAP7_75t_L ", r"\1SDFHx9_ASAP7_75t_L ", text, count=1, flags=re.MULTILINE)
    if not count:
        raise SystemExit("broken_views: no SDFHx1 instance in the netlist")
    target.write_text(text)
    print(f"broken_views: {target.name}: one scan flop of a cell that the library lacks")


def main():
    args = parse_args()
    views = args.out / "views"
    netlist = args.out / "netlist"
    for folder in (views, netlist):
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

    # Break every view but the netlist, which must link for the rest to run
    break_gds(args.views / "opn.gds", views / "opn.gds")
    break_lef(args.views / "opn.lef", views / "opn.lef")
    break_slow_model(args.views / "opn_ss.lib", views / "opn_ss.lib")
    break_typical_model(args.views / "opn_tt.lib", views / "opn_tt.lib")
    break_constraints(args.views, views)
    break_parasitics(args.views / "opn.spef", views / "opn.spef")
    link_good(args.views, views, ["opn_ff.lib", "opn.v"])

    # Break the netlist alone
    break_netlist(args.views / "opn.v", netlist / "opn.v")
    link_good(args.views, netlist, [name for name in VIEWS if name != "opn.v"])

    with open(args.out / "expected.txt", "w") as stream:
        for folder, lines in EXPECTED.items():
            for start, detail in lines:
                stream.write(f"{folder}|{start}|{detail}\n")
    print(f"broken_views: wrote {args.out}/views, {args.out}/netlist and {args.out}/expected.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
