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
        ("check_layout: FAIL opn.gds bounding box", "{gds_box}"),
        ("check_layout: FAIL opn.gds has no shape above M7", "M8 (80/0) 1 shapes"),
        ("check_layout: FAIL opn.gds SRAM cell fakeram7_256x34 present and empty", "1 shapes"),
        ("check_abstract: FAIL opn.lef macro opn is a BLOCK", "class CORE"),
        ("check_abstract: FAIL opn.lef size", "{lower_size} um"),
        ("check_abstract: FAIL opn.lef pins match the netlist", "missing 1 (scan_out[15])"),
        ("check_abstract: FAIL opn.lef pin edges", "off every edge (ctl_ack"),
        ("check_abstract: FAIL opn.lef pin edges", "1 on another edge (ring_in_tag[0] on west)"),
        ("check_abstract: FAIL opn.lef pin layers", "1 elsewhere (res_c0_0_valid on M5)"),
        ("check_abstract: FAIL opn.lef supply pin VDD on M7", "{vdd_shapes} shapes on M6"),
        ("check_abstract: FAIL opn.lef blocks every routing layer up to M7", "1 open (M5)"),
        ("check_abstract: FAIL opn.lef has no shape above M7", "1 shapes above (M8)"),
        ("check_models: FAIL opn_ss.lib arcs", "1 missing (ctl_req hold)"),
        ("check_models: FAIL opn_ss.lib meets the budgets", "short at 1 ports (ring_in_data[5] setup)"),
        ("check_models: FAIL opn_ss.lib agrees with the netlist", "beyond it at 1 ports (ring_in_data[5] setup)"),
        ("check_models: FAIL opn_tt.lib pins match the netlist", "wrong direction 1 (seq_start)"),
        ("check_views: FAIL opn_func.sdc port budgets", "1 differ (ring_in_data[7] input {ring_budget})"),
        ("check_views: FAIL opn_func.sdc port budgets", "1 without a budget (res_c1_0_valid)"),
        ("check_models: FAIL opn_ss.lib arcs", "1 ports without a port delay (res_c1_0_valid)"),
        ("check_views: FAIL func mode: opn_func.sdc reads on opn.v", "u_missing.stage1"),
        ("check_views: FAIL opn_shift.sdc stands alone", "1 driving cells"),
        ("check_views: FAIL opn_shift.sdc is the shift mode", "scan_en left free"),
        ("check_views: FAIL opn.spef annotates every loaded net", "20 of them loaded"),
        ("check_views: FAIL func mode: opn.spef reads", "u_missing"),
        ("check_views: FAIL shift mode: report_checks at SS", "worst setup slack -"),
    ],
    "netlist": [
        ("check_views: FAIL opn.v links against the cell libraries", "SDFHx9_ASAP7_75t_L not found"),
    ],
}

# Where the abstract is compared with another, a pin moved along its edge
# must fail the comparison. It is compared with the good abstract, so that
# the moved pin is the only difference.
MOVED_PIN = "res_c0_0_valid"
MOVED_UM = 0.288
EXPECTED_REFERENCE = {
    "abstract": [
        ("check_abstract: FAIL opn.lef pins match those of",
         f"moved 1 ({MOVED_PIN}); largest difference {MOVED_UM:.3f} um ({MOVED_PIN})"),
    ],
}

# Where the abstract keeps another's pin order, two pins of the north edge
# swapped must fail the comparison of orders
SWAPPED_PINS = ("res_c0_0_data[5]", "res_c0_0_data[6]")
EXPECTED_ORDER = {
    "order": [
        ("check_abstract: FAIL opn.lef pin order equals that of",
         f"north: 660 pins for 660, first difference at place"),
    ],
}

# The good views of another grade, read against release 1.0's settings,
# must fail its period, budgets and bounds
EXPECTED_OTHER_GRADE = {
    "budgets": [
        ("check_views: FAIL opn_func.sdc clock periods: clk 1000 ps", "1 differ (clk {clock_period})"),
        ("check_views: FAIL opn_func.sdc port budgets: results and strobe 400 ps in", "0 without a budget"),
        ("check_views: FAIL opn_func.sdc bounds of one core period, 1000 ps", "4 differ"),
    ],
}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the good views")
    parser.add_argument("out", type=Path, help="folder for the broken ones")
    parser.add_argument("--grade", default="1000", help="speed grade of the views in MHz")
    parser.add_argument("--moved-pin", action="store_true", help="add a folder with a pin of the abstract moved")
    parser.add_argument("--swapped-pins", action="store_true",
                        help="add a folder with two pins of one edge of the abstract swapped")
    return parser.parse_args()


def replace_once(text, old, new, what):
    if old not in text:
        raise SystemExit(f"broken_views: {what}: {old!r} not found")
    return text.replace(old, new, 1)


def write_variables(folder, **variables):
    """Make variables that the checks of one folder run with"""
    (folder / "variables.txt").write_text(" ".join(f"{name}={value}" for name, value in variables.items()) + "\n")


def make_folder(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)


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


def lef_size(source):
    """Width and height of the abstract, as written"""
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", source.read_text())
    if not size:
        raise SystemExit(f"broken_views: no SIZE in {source}")
    return size.group(1), size.group(2)


def vdd_shapes(source):
    """Shapes of the VDD pin of the abstract"""
    pin = re.search(r"\n  PIN VDD\n.*?\n  END VDD", source.read_text(), re.DOTALL)
    if not pin:
        raise SystemExit(f"broken_views: no pin VDD in {source}")
    return len(re.findall(r"\bRECT\b", pin.group(0)))


def break_lef(source, target):
    text = source.read_text()
    width, height = lef_size(source)

    # Make the macro a core cell, shrink its outline, drop a pin, move one off
    # its edge, one to the west edge and one onto M5
    lower = round(float(height) - 0.32, 3)
    text = replace_once(text, f"SIZE {width} BY {height} ;", f"SIZE {width} BY {lower} ;", "size")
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
    east = re.escape(f"{round(float(width) - 0.084, 3)}")
    text = text.replace(pin.group(0), re.sub(rf"RECT\s+{east} (\S+) {re.escape(width)} ", r"RECT  0 \1 0.084 ",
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
    # Cut one ring budget by 50 ps, which leaves its port's timing met, drop
    # the delays of one result port and add an exception on a register that
    # does not exist
    text = (source_dir / "opn_func.sdc").read_text()
    text, count = re.subn(r"^set_input_delay .*\[get_ports \{res_c1_0_valid\}\]\n", "", text, flags=re.MULTILINE)
    if count != 2:
        raise SystemExit(f"broken_views: {count} delays on res_c1_0_valid, not 2")
    pattern = re.compile(r"^set_input_delay (\S+) (.*-max .*\[get_ports \{ring_in_data\[7\]\}\])$", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise SystemExit("broken_views: no ring budget on ring_in_data[7]")
    ring_budget = f"{float(match.group(1)) - 50.0:.4f}"
    text = text[:match.start()] + f"set_input_delay {ring_budget} {match.group(2)}" + text[match.end():]
    text += "set_false_path -to [get_pins {u_missing.stage1$_DFF_P_/D}]\n"

    # Release the first register that a case analysis holds, where there is one
    released = re.search(r"^set_case_analysis \S+ \[get_pins \{(\S+)/[^/]+\}\]\n", text, re.MULTILINE)
    if released:
        text = text[:released.start()] + text[released.end():]
    (target_dir / "opn_func.sdc").write_text(text)

    # Hold scan enable in shift, drive it from a library cell and shift at
    # 10 GHz
    text = (source_dir / "opn_shift.sdc").read_text()
    text = replace_once(text, "create_clock -name clk -period 10000.0000", "create_clock -name clk -period 100.0000",
                        "shift clock")
    text += "set_case_analysis 1 [get_ports {scan_en}]\n"
    text += "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en}]\n"
    (target_dir / "opn_shift.sdc").write_text(text)
    print(f"broken_views: opn_func.sdc: ring_in_data[7] at {ring_budget} ps, res_c1_0_valid without delays, an "
          "exception on a missing register"
          + (f", {released.group(1)} without its case analysis; " if released else "; ")
          + "opn_shift.sdc: scan_en held at 1, a driving cell, clk at 100 ps")
    return ring_budget, released.group(1) if released else None


def break_parasitics(source, target, count=20):
    """Leave out the first nets that a cell drives and that connect more than one pin"""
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
                    driven = any(text.startswith("*I ") and text.split()[2] == "O" for text in block)
                    if connections > 1 and driven:
                        dropped += 1
                    else:
                        writer.writelines(block)
                    block = None
                continue
            writer.write(line)

        # Add parasitics for a net that the netlist lacks
        writer.write("\n*D_NET u_missing_net 0.001\n*CONN\n*I u_missing/A I\n*CAP\n1 u_missing/A 0.001\n*END\n")
    print(f"broken_views: {target.name}: {dropped} loaded nets left out, one net added")


def move_pin(source, target, name, distance):
    """Move one pin's shapes along the x axis"""
    text = source.read_text()
    pin = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}", text, re.DOTALL)
    if not pin:
        raise SystemExit(f"broken_views: pin {name} not found")
    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                   lambda match: f"RECT  {float(match.group(1)) + distance:.3f} {match.group(2)} "
                                 f"{float(match.group(3)) + distance:.3f} {match.group(4)} ;", pin.group(0))
    target.write_text(text.replace(pin.group(0), moved))
    print(f"broken_views: {target.parent.name}/{target.name}: {name} moved by {distance} um along its edge")


def swap_pins(source, target, first, second):
    """Give two pins each other's shapes"""
    text = source.read_text()
    pins = []
    for name in (first, second):
        pin = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}", text, re.DOTALL)
        if not pin:
            raise SystemExit(f"broken_views: pin {name} not found")
        pins.append(pin.group(0))
    shapes = [re.search(r"\n    PORT\n.*?\n    END\n", pin, re.DOTALL).group(0) for pin in pins]
    swapped = [pins[0].replace(shapes[0], shapes[1]), pins[1].replace(shapes[1], shapes[0])]
    text = text.replace(pins[0], "@FIRST@").replace(pins[1], "@SECOND@")
    text = text.replace("@FIRST@", swapped[0]).replace("@SECOND@", swapped[1])
    target.write_text(text)
    print(f"broken_views: {target.parent.name}/{target.name}: {first} and {second} swapped")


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
        make_folder(folder)
    for folder in (args.out / "abstract", args.out / "budgets", args.out / "order"):
        if folder.exists():
            shutil.rmtree(folder)

    # Break every view but the netlist, which must link for the rest to run
    break_gds(args.views / "opn.gds", views / "opn.gds")
    break_lef(args.views / "opn.lef", views / "opn.lef")
    break_slow_model(args.views / "opn_ss.lib", views / "opn_ss.lib")
    break_typical_model(args.views / "opn_tt.lib", views / "opn_tt.lib")
    ring_budget, released = break_constraints(args.views, views)
    break_parasitics(args.views / "opn.spef", views / "opn.spef")
    link_good(args.views, views, ["opn_ff.lib", "opn.v"])

    # Break the netlist alone
    break_netlist(args.views / "opn.v", netlist / "opn.v")
    link_good(args.views, netlist, [name for name in VIEWS if name != "opn.v"])
    expected = {folder: list(lines) for folder, lines in EXPECTED.items()}
    if released:
        expected["views"].append(("check_views: FAIL opn_func.sdc holds the unscanned registers constant",
                                  f"1 without case analysis ({released})"))

    # Move one pin of the abstract alone
    if args.moved_pin:
        abstract = args.out / "abstract"
        make_folder(abstract)
        move_pin(args.views / "opn.lef", abstract / "opn.lef", MOVED_PIN, MOVED_UM)
        link_good(args.views, abstract, [name for name in VIEWS if name != "opn.lef"])
        write_variables(abstract, VIEW_REFERENCE=args.views / "opn.lef")
        expected.update(EXPECTED_REFERENCE)

    # Swap two pins of the abstract alone
    if args.swapped_pins:
        order = args.out / "order"
        make_folder(order)
        swap_pins(args.views / "opn.lef", order / "opn.lef", *SWAPPED_PINS)
        link_good(args.views, order, [name for name in VIEWS if name != "opn.lef"])
        expected.update(EXPECTED_ORDER)

    # Keep another grade's views as they are, for release 1.0's settings
    if args.grade != "1000":
        budgets = args.out / "budgets"
        make_folder(budgets)
        link_good(args.views, budgets, VIEWS)
        write_variables(budgets, VIEW_GRADE=1000)
        expected.update(EXPECTED_OTHER_GRADE)

    # Fill in the figures that the expected lines take from the views
    constraints = (args.views / "opn_func.sdc").read_text()
    clock = re.search(r"^create_clock -name clk -period (\S+) ", constraints, re.MULTILINE)
    width, height = lef_size(args.views / "opn.lef")
    values = {"ring_budget": ring_budget, "clock_period": clock.group(1) if clock else "?",
              "gds_box": f"(0,0;{round(float(width) + 5.0, 3)},{height})",
              "lower_size": f"{width} by {round(float(height) - 0.32, 3)}",
              "vdd_shapes": vdd_shapes(args.views / "opn.lef")}

    with open(args.out / "expected.txt", "w") as stream:
        for folder, lines in expected.items():
            for start, detail in lines:
                stream.write(f"{folder}|{start}|{detail.format(**values)}\n")
    print(f"broken_views: wrote {', '.join(str(args.out / folder) for folder in expected)} "
          f"and {args.out}/expected.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
