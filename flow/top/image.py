import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, png_file = sys.argv[1], sys.argv[2]
layers = sys.argv[3].split(",") if len(sys.argv) > 3 else []

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.environ["SLICE_LEF"]]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = True
config.region_layer = "REGIONS"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# show the outlines, regions and the layers asked for, with fixed colours
palette = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#8c564b", "#17becf", "#bcbd22"]
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = node.source
    name = source.split("@")[0].split(" ")[0]
    keep = False
    if "OUTLINE" in source or "REGIONS" in source:
        keep = True
        node.fill_color = 0xffffff
        node.frame_color = 0x000000
        node.dither_pattern = 1
    else:
        for layer in layers:
            if source.startswith(layer + " ") or source.startswith(layer + "."):
                keep = True
                colour = int(palette[shown % len(palette)][1:], 16)
                node.fill_color = colour
                node.frame_color = colour
                node.dither_pattern = 0
                shown += 1
    node.visible = keep
    iterator.next()
view.zoom_fit()
view.save_image(png_file, 1400, 1400)
