"""Give a level's hand-off views the level's own name: the LEF macro, the netlist's module and the SPEF's
design in place, and the GDS top cell in a copy.

The layout keeps the top module's name, which two levels share; the views that a chip reads must not.
"""

import argparse
import re
import sys

import klayout.db as db


def rename_lef(path, old, new):
    with open(path) as handle:
        text = handle.read()
    # the abstract holds one macro, opened and closed by its name
    pattern = re.compile(rf"^(\s*(?:MACRO|END)\s+){re.escape(old)}(\s*)$", re.MULTILINE)
    text, count = pattern.subn(rf"\g<1>{new}\g<2>", text)
    if count != 2:
        print(f"{path}: expected MACRO {old} and END {old}, found {count} such lines", file=sys.stderr)
        return False
    with open(path, "w") as handle:
        handle.write(text)
    return True


def rename_text(path, pattern, old, new, count):
    """Rename the one declaration that pattern (with {name} for the old name) matches."""
    with open(path) as handle:
        text = handle.read()
    regex = re.compile(pattern.format(name=re.escape(old)), re.MULTILINE)
    found = len(regex.findall(text))
    if found != count:
        print(f"{path}: expected {count} declaration of {old}, found {found}", file=sys.stderr)
        return False
    text = regex.sub(lambda match: match.group(0).replace(old, new, 1), text)
    with open(path, "w") as handle:
        handle.write(text)
    return True


def rename_gds(source, target, old, new):
    layout = db.Layout()
    layout.read(source)
    tops = list(layout.top_cells())
    if len(tops) != 1 or tops[0].name != old:
        print(f"{source}: expected one top cell {old}, found {[cell.name for cell in tops]}", file=sys.stderr)
        return False
    if layout.has_cell(new):
        print(f"{source}: a cell named {new} exists already", file=sys.stderr)
        return False
    tops[0].name = new
    layout.write(target)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="old", required=True, help="the top module's name")
    parser.add_argument("--to", dest="new", required=True, help="the level's name")
    parser.add_argument("--lef", required=True, help="abstract, renamed in place")
    parser.add_argument("--verilog", required=True, help="netlist, whose top module is renamed in place")
    parser.add_argument("--spef", required=True, help="parasitics, whose design is renamed in place")
    parser.add_argument("--gds", nargs=2, required=True, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()

    ok = True
    if args.old != args.new:
        ok = rename_lef(args.lef, args.old, args.new) and ok
        ok = rename_text(args.verilog, r"^module\s+{name}\b", args.old, args.new, 1) and ok
        ok = rename_text(args.spef, r'^\*DESIGN\s+"{name}"', args.old, args.new, 1) and ok
    if args.old == args.new:
        layout = db.Layout()
        layout.read(args.gds[0])
        layout.write(args.gds[1])
    else:
        ok = rename_gds(args.gds[0], args.gds[1], args.old, args.new) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
