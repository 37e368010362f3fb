"""Picture of a placed or routed DEF, as a PNG."""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main(def_path, png_path, width=1200):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                       [os.path.join(sram, "lef", name + ".lef") for name in macros]

    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (235/5)"

    view = lay.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")
    view.load_layout(def_path, options, "")

    # cell outlines and signal wires only: the rails and supply straps would cover everything
    view.clear_layers()
    for source, color in (("235/5@1", 0x807050), ("10/0@1", 0xC03030), ("30/0@1", 0x3080C0),
                          ("50/0@1", 0x30A040), ("67/0@1", 0xC0A020)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(png_path, width, height)
    print(f"picture: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1200)
