#!/usr/bin/env python3
"""Copies of a placed DEF and of the unscanned list with one scan fault each."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import glob_expression  # noqa: E402

PLAIN_FLOP = "DFFHQNx1"


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF")
    parser.add_argument("--chains", type=Path, required=True, help="chain list of that layout")
    parser.add_argument("--unscanned", type=Path, required=True, help="list of unscanned registers")
    parser.add_argument("--out", type=Path, required=True, help="folder for the copies")
    return parser.parse_args()


def first_cells(path):
    """First cell of each chain"""
    firsts = {}
    chain = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chain = int(words[1])
            elif chain is not None and chain not in firsts:
                firsts[chain] = words[0]
    return firsts


def swap_to_plain(source, target, name):
    """Write the DEF with one scan flop replaced by a plain flop of its Vt"""
    pattern = re.compile(rf"^(\s*- {re.escape(name)} )SDFHx\d_ASAP7_75t_(\w+)( .*)$")
    swapped = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = pattern.match(line)
            if match and not swapped:
                line = f"{match.group(1)}{PLAIN_FLOP}_ASAP7_75t_{match.group(2)}{match.group(3)}\n"
                swapped = True
            writer.write(line)
    if not swapped:
        raise SystemExit(f"unscanned_register: no scan flop {name} in {source}")


def plain_registers(path):
    names = []
    pattern = re.compile(r"^\s*- (\S+) DFFHQNx\d_ASAP7_75t_\w+ ")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                names.append(match.group(1))
    return names


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    firsts = first_cells(args.chains)
    if 0 not in firsts or 1 not in firsts:
        raise SystemExit(f"unscanned_register: chains 0 and 1 not both in {args.chains}")
    cases = []

    # Swap the first flop of chain 0 back to a plain flop
    swapped = firsts[0]
    flop_def = args.out / "unscanned_flop.def"
    swap_to_plain(args.def_file, flop_def, swapped)
    print(f"unscanned_register: {flop_def.name}: {swapped} a plain {PLAIN_FLOP}")
    cases.append(("unscanned_flop", flop_def, args.unscanned, "all registers scanned", swapped))

    # List the first flop of chain 1, which stays in its chain. The list is
    # read as Tcl globs, so the name's backslashes and brackets are escaped.
    listed = firsts[1]
    lines = args.unscanned.read_text().splitlines()
    chained_list = args.out / "unscanned_chained.txt"
    chained_list.write_text("\n".join(lines + [re.sub(r"([\\\[\]*?])", r"\\\1", listed)]) + "\n")
    print(f"unscanned_register: {chained_list.name}: lists {listed}, which is in chain 1")
    cases.append(("unscanned_chained", args.def_file, chained_list, "unscanned registers", listed))

    # Drop the last line of the list that matches a register of the layout
    registers = plain_registers(args.def_file)
    dropped_list = args.out / "unscanned_dropped.txt"
    dropped_list.unlink(missing_ok=True)
    for index in reversed(range(len(lines))):
        pattern = lines[index].strip()
        if not pattern or pattern.startswith("#"):
            continue
        matched = sorted(name for name in registers if glob_expression(pattern).fullmatch(name))
        if matched:
            dropped_list.write_text("\n".join(lines[:index] + lines[index + 1:]) + "\n")
            print(f"unscanned_register: {dropped_list.name}: {pattern} left out, which matches {matched[0]}")
            cases.append(("unscanned_dropped", args.def_file, dropped_list, "all registers scanned", matched[0]))
            break
    else:
        print(f"unscanned_register: no line of {args.unscanned} matches a register of {args.def_file}, "
              "so no line is dropped")

    with open(args.out / "unscanned_cases.txt", "w") as stream:
        for name, def_file, list_file, check, detail in cases:
            stream.write(f"{name}|{def_file}|{list_file}|{check}|{detail}\n")
    print(f"unscanned_register: {len(cases)} cases in {args.out / 'unscanned_cases.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
