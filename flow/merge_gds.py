import glob
import os
import sys

import klayout.db as db

# Run as: klayout -zz -r flow/merge_gds.py -rd design=FINAL.def -rd gds=OUT.gds [-rd picture=OUT.png]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", "fakeram_256x64.lef")]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# TECHNOLOGY
# The layer map, pin and label datatypes come from the platform's .lyt. Its LEF paths are relative
# and would be taken from the DEF's folder, which drops every via with a warning only, so the
# LEF files are named here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# CELL LAYOUTS
# Standard cells are taken from the kit's GDS as instances. The SRAM has no layout in the
# platform and stays an empty cell, a black box at its LEF pins.
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2

# MERGE
layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()
if top is None or top.name != "kokyu_lin":
    sys.exit(f"merge_gds: {design} gave no single top cell kokyu_lin")
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name})
if unexpected := [name for name in empty if not name.startswith("fakeram_")]:
    sys.exit(f"merge_gds: cells without layout: {', '.join(unexpected[:10])}")
layout.write(gds)
print(f"merge_gds: wrote {gds}, {sum(1 for _ in top.each_inst())} instances, empty cells {', '.join(empty)}")

# PICTURE
if "picture" in globals():
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    # The routing of the top cell alone, M2 to M9; the cells inside would cover the whole core.
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    colours = {20: 0x3060FF, 30: 0x30C040, 40: 0xE04040, 50: 0xE0C020, 60: 0xC040C0, 70: 0x30C0C0, 80: 0x808080, 90: 0xA0A0A0}
    for layer in view.each_layer():
        layer.visible = layer.source_layer in colours and layer.source_datatype == 0
        if layer.visible:
            layer.fill_color = layer.frame_color = colours[layer.source_layer]
            layer.dither_pattern = 0 if layer.source_layer < 80 else 1
    view.zoom_fit()
    box = top.dbbox()
    width = 900
    view.save_image(picture, width, int(width * box.height() / box.width()))
    print(f"merge_gds: wrote {picture}")
