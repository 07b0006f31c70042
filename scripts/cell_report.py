#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, cell class and threshold voltage."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
CLASSES = [
    ("flop", re.compile(r"^(DFF|SDF)")),
    ("latch", re.compile(r"^(DLL|DHL)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|HB|INV|CKINV)")),
    ("tie", re.compile(r"^TIE")),
    ("tap", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^(FILLER|DECAP)")),
]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, blocks


def unit_of(name):
    path = name.lstrip("\\").split(".")[:-1]
    for depth, part in enumerate(path):
        if part.startswith("u_"):
            return ".".join(path[:depth + 1])
    return "(top)"


def class_of(master, blocks):
    if master in blocks:
        return "macro"
    for label, pattern in CLASSES:
        if pattern.search(master):
            return label
    return "logic"


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return FLAVOURS.get(match.group(1), match.group(1)) if match else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_flavour = collections.defaultdict(int)
    missing = set()
    inside = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == args.top
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            master, name = match.groups()
            if master not in sizes:
                missing.add(master)
                continue
            area = sizes[master]
            cell_class = class_of(master, blocks)
            by_class[cell_class][0] += 1
            by_class[cell_class][1] += area
            if cell_class != "macro":
                by_unit[unit_of(name)][0] += 1
                by_unit[unit_of(name)][1] += area
                by_flavour[flavour_of(master)] += 1
    if missing:
        sys.exit("no LEF size for " + ", ".join(sorted(missing)))

    cells = sum(count for count, _ in by_unit.values())
    print(f"{'unit':<28}{'cells':>10}{'area um2':>12}")
    for unit, (count, area) in sorted(by_unit.items(), key=lambda item: -item[1][0]):
        print(f"{unit:<28}{count:>10}{area:>12.1f}")
    print(f"{'standard cells':<28}{cells:>10}{sum(a for _, a in by_unit.values()):>12.1f}")
    print()
    print(f"{'class':<28}{'cells':>10}{'area um2':>12}")
    for label, (count, area) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        print(f"{label:<28}{count:>10}{area:>12.1f}")
    print()
    print(f"{'threshold voltage':<28}{'cells':>10}{'share':>12}")
    for flavour, count in sorted(by_flavour.items()):
        print(f"{flavour:<28}{count:>10}{100.0 * count / cells:>11.1f}%")


if __name__ == "__main__":
    main()
