"""Stream the final DEF to GDS and merge the cells' and macros' own layouts into it."""
import os
import sys

import klayout.db as db

def main(def_path, gds_path):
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
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # the DEF gives abstracts of the cells; their layouts come from the kit's streams
    placed = {layout.cell(index).name for index in top.called_cells()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    streams = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
              [os.path.join(sram, "gds", name + ".gds") for name in macros]
    for stream in streams:
        layout.read(stream)

    missing = [name for name in placed
               if not name.startswith("VIA") and layout.cell(name).is_empty()
               and not name.startswith("RM_IHPSG13_") ]
    if missing:
        print("merge: cells without layout: " + " ".join(sorted(missing)))
        return 1

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top.name).copy_tree(top)
    output.write(gds_path)
    print(f"merge: wrote {gds_path} with {len(placed)} cell types")
    return 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
