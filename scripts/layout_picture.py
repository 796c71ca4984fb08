#!/usr/bin/env python3
"""Picture of the placed gfast_fec: the whole block, and below it a close view of the grid and reserved tracks."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

RAMS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")

# layer, colour, fill pattern, drawn in the overview
STYLES = [
    ("OUTLINE", 0xdadada, 0, True),
    ("Metal1", 0x4a7ab8, 1, False),
    ("Metal2", 0x3fa34d, 1, True),
    ("Metal5", 0xd98c1f, 0, True),
    ("TopMetal1", 0x8f5fbf, 5, True),
    ("Metal5.BLK", 0xe0301e, 0, False),
    ("macros", 0x202020, 9, True),
    ("close view", 0xe0301e, 1, True),
    ("die", 0x202020, 1, True),
]


def read_layout(def_path):
    kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2/lef"
    sram = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{kit}/sg13g2_tech.lef", f"{kit}/sg13g2_stdcell.lef"] + [f"{sram}/{name}.lef" for name in RAMS]
    # The LEF macros name a FOREIGN cell, which would otherwise be looked up
    # in a layout file and drawn empty.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_blockages = True
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def render(view, layout, box, width, height, overview):
    indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    view.clear_layers()
    for name, colour, pattern, in_overview in STYLES:
        if name not in indexes or (overview and not in_overview):
            continue
        info = layout.get_info(indexes[name])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        # Cell outlines would merge into a dark mass at full size, so there
        # they are filled without a darker frame.
        node.frame_color = 0xa0a0a0 if name == "OUTLINE" and not overview else colour
        node.dither_pattern = pattern
        node.width = 2 if name in ("macros", "close view", "die") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    return view.get_pixels_with_options(width, height, 0, 1, 0.0, box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    layout = read_layout(args.def_path)
    top = layout.top_cell()
    dbu = layout.dbu

    # macro outlines and their positions, drawn on a layer of their own
    macros = layout.layer(db.LayerInfo(1000, 0, "macros"))
    for instance in top.each_inst():
        if instance.cell.name in RAMS:
            top.shapes(macros).insert(instance.bbox())

    # The die box is drawn as a frame; cell outlines stay on their own layer.
    die = top.bbox()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            top.shapes(index).clear()
    top.shapes(layout.layer(db.LayerInfo(1002, 0, "die"))).insert(die)
    width = args.width
    height = round(width * die.height() / die.width())

    # The close view sits in the logic band west of the middle, where rails,
    # straps, reserved tracks and cells all show.
    span = 80.0 / dbu
    left = die.left + 0.3 * die.width()
    bottom = die.center().y
    close = db.Box(left, bottom, left + span, bottom + span / 3)
    marker = layout.layer(db.LayerInfo(1001, 0, "close view"))
    top.shapes(marker).insert(close)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")

    upper = render(view, layout, die.to_dtype(dbu), width, height, True)
    close_height = round(width * close.height() / close.width())
    lower = render(view, layout, close.to_dtype(dbu), width, close_height, False)

    gap = 6
    picture = lay.PixelBuffer(width, height + gap + close_height)
    picture.fill(0xffffffff)
    for y in range(height):
        for x in range(width):
            picture.set_pixel(x, y, upper.pixel(x, y))
    for y in range(close_height):
        for x in range(width):
            picture.set_pixel(x, height + gap + y, lower.pixel(x, y))
    picture.write_png(args.out)


if __name__ == "__main__":
    main()
