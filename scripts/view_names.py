"""Read back the cell names of a level's hand-off views: the LEF macro, each Liberty library's cell, the
netlist's module, the SPEF's design and the GDS top cell must all carry the level's name, and nothing
else may stand at the top."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    problems = []
    with open(args.lef) as handle:
        macros = re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE)
    if macros != [args.name]:
        problems.append(f"{args.lef}: macros {macros}")
    print(f"LEF {args.lef}: macro {' '.join(macros) or 'none'}")

    for path in args.lib:
        with open(path) as handle:
            text = handle.read()
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", text, re.MULTILINE)
        libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", text, re.MULTILINE)
        if cells != [args.name]:
            problems.append(f"{path}: cells {cells}")
        if len(libraries) != 1 or not libraries[0].startswith(args.name + "_"):
            problems.append(f"{path}: libraries {libraries}")
        print(f"Liberty {path}: library {' '.join(libraries) or 'none'}, cell {' '.join(cells) or 'none'}")

    with open(args.verilog) as handle:
        modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", handle.read(), re.MULTILINE)
    if modules != [args.name]:
        problems.append(f"{args.verilog}: modules {modules}")
    print(f"netlist {args.verilog}: module {' '.join(modules) or 'none'}")

    with open(args.spef) as handle:
        head = handle.read(4096)
    designs = re.findall(r'^\*DESIGN\s+"([^"]*)"', head, re.MULTILINE)
    if designs != [args.name]:
        problems.append(f"{args.spef}: designs {designs}")
    print(f"SPEF {args.spef}: design {' '.join(designs) or 'none'}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.name]:
        problems.append(f"{args.gds}: top cells {tops}")
    print(f"GDS {args.gds}: top cell {' '.join(tops) or 'none'}")

    for problem in problems:
        print(f"FAIL {problem}", file=sys.stderr)
    print("view names: " + ("FAIL" if problems else f"PASS, all {args.name}"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
