#!/usr/bin/env python3
"""Render a placed DEF to a PNG with KLayout."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_AREA = 10000.0  # um2, above any standard cell

# Layer name: fill colour, frame colour, dither pattern. Every other layer is hidden.
STYLES = {
    "OUTLINE": (0x8fa8c8, 0x8fa8c8, 0),
    "MACRO": (0x606060, 0x303030, 0),
    "Metal4": (0xc8a040, 0xc8a040, 0),
    "TopMetal1": (0xd04040, 0xd04040, 5),
    "PLACEMENT_BLK": (0x40a040, 0x208020, 6),
    "Metal2.PIN": (0x000000, 0x000000, 0),
    "Metal3.PIN": (0x000000, 0x000000, 0),
}

# With --routed, the signal layers are drawn too, under the grid.
ROUTED_STYLES = {
    "Metal2": (0x6080d0, 0x6080d0, 0),
    "Metal3": (0x50a050, 0x50a050, 0),
    "Metal5": (0xb060c0, 0xb060c0, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--routed", action="store_true", help="draw Metal2, Metal3 and Metal5 wiring too")
    parser.add_argument("lef", nargs="+", help="technology LEF first")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.lef_files = args.lef
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1000/0)"

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    if box.empty():
        print(f"layout_png: {args.def_file} holds nothing to draw", file=sys.stderr)
        return 1

    # The die outline would cover the cells, so only the cells keep theirs. Macros get a layer of their own.
    top = layout.top_cell()
    top.shapes(layout.layer(db.LayerInfo(1000, 0))).clear()
    macros = top.shapes(layout.layer(db.LayerInfo(1001, 0, "MACRO")))
    for instance in top.each_inst():
        if instance.cell.is_top() or instance.bbox().area() < MACRO_AREA * layout.dbu ** -2:
            continue
        macros.insert(instance.bbox())
    view.add_missing_layers()
    view.max_hier()
    # Once fill covers every row, the cell outlines hide the wiring, so a routed picture leaves them out.
    styles = {k: v for k, v in dict(STYLES, **ROUTED_STYLES).items() if k != "OUTLINE"} if args.routed else STYLES
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = node.source.split()[0]
        node.visible = name in styles
        if node.visible:
            node.fill_color, node.frame_color, node.dither_pattern = styles[name]
        layers.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    view.set_config("drop-small-cells", "false")
    view.zoom_fit()

    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"layout_png: wrote {args.out} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
