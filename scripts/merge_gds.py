"""Stream a routed DEF to GDS with KLayout, the cells kept as instances of the kit's layouts."""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's LEF paths are relative to its own folder, so the files are named here instead
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    macros = lef_macros(args.lef[1:])
    used = {layout.cell(index).name for index in top.each_child_cell()}

    # each cell's abstract is replaced by its layout from the kit
    filled = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in used or cell.name in filled:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            filled.add(cell.name)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in sorted(used & macros - filled):
        if allowed and allowed.fullmatch(name):
            layout.cell(name).clear()
            print(f"{name}: no layout, left empty")
        else:
            missing.append(name)
    if missing:
        print(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"{args.out}: {top.name}, {len(filled)} cell layouts, {sum(1 for _ in top.each_inst())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
