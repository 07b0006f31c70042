"""Draw a GDS to a small PNG: the cells' insides are left out, so wires, straps and outlines show."""

import argparse
import os
import sys

import klayout.lay as lay

# metals by colour; the M8 and M9 grid is drawn hollow so that it hides nothing
HOLLOW = {"80/0", "90/0", "100/0"}
LAYERS = [
    ("19/0", 0x9fb7c9),
    ("20/0", 0x4a7fd4),
    ("30/0", 0x3fae5a),
    ("40/0", 0xd9a427),
    ("50/0", 0xc2503f),
    ("60/0", 0x8e5cc2),
    ("70/0", 0x2fa6a6),
    ("80/0", 0xe2e2e2),
    ("90/0", 0xd0d0d0),
    ("100/0", 0x404040),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--max-bytes", type=int, default=300_000)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    for source, colour in LAYERS:
        layer = lay.LayerPropertiesNode()
        layer.source = source
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 1 if source in HOLLOW else 0
        view.insert_layer(view.end_layers(), layer)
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
