"""Draws a small PNG of a block: a placed DEF with its LEFs (cells coloured by Vt, macros, pins and M5),
or a routed GDS (the routing layers M2 to M5 and the cells' outlines)."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# placed DEF: implant layers give the cells' Vt, outlines the macros and the die
DEF_LAYERS = (
    ("20/0", 0xb0b0d8, 1),
    ("1/3", 0x3060c0, 0),
    ("3/3", 0x40a040, 0),
    ("5/3", 0xd04040, 0),
    ("31/0", 0x202020, 1),
    ("18/2", 0xe08000, 0),
    ("16/2", 0xe08000, 0),
)

# routed GDS: M2 to M5 as the kit numbers them, lowest first
GDS_LAYERS = (
    ("20/0", 0x9090c0, 1),
    ("30/0", 0x40a040, 1),
    ("40/0", 0xd08020, 1),
    ("50/0", 0xc03030, 1),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()
    if bool(args.def_file) == bool(args.gds):
        parser.error("give either --def or --gds")

    view = lay.LayoutView()
    if args.gds:
        view.load_layout(args.gds, db.LoadLayoutOptions(), "")
        layers = GDS_LAYERS
    else:
        options = db.LoadLayoutOptions()
        # the reader takes LEF paths relative to the DEF's folder
        options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
        options.lefdef_config.macro_resolution_mode = 1
        options.lefdef_config.produce_cell_outlines = True
        options.lefdef_config.cell_outline_layer = "OUTLINE"
        view.load_layout(args.def_file, options, "")
        layers = DEF_LAYERS

    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    for source, colour, pattern in layers:
        props = lay.LayerPropertiesNode()
        props.source = source
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
