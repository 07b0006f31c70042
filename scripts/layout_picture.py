"""Draw a GDS to a small PNG: the cells' insides are left out, so wires, straps and outlines show."""

import argparse
import os
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--max-bytes", type=int, default=300_000)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier_levels = 1

    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)

    size = os.path.getsize(args.out)
    print(f"{args.out}: {args.width} x {height} pixels, {size} bytes")
    if size > args.max_bytes:
        print(f"{args.out} is over {args.max_bytes} bytes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
