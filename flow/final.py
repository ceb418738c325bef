# Cluster refiner GDS merge and picture

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_256x32.lef",
)]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# The SRAM views of the kit have no layout. Their cells stay empty in the GDS, and the checks take
# them as black boxes by their LEF.
no_layout = re.compile(r"fake(ram|regfile)\w*$")


def say(text):
    print(f"final: {text}", flush=True)


# Read the routed DEF with the platform's layer map, the LEF files named in full, since the
# technology file names them relative to a folder that is not ours
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
say(f"read {def_path}, top cell {top.name}")

# Find the LEF macros that the DEF places, with their sizes
sizes = {}
for path in lef_files:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read(), re.M | re.S):
            sizes[name] = pya.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)

# Read the cells' layouts
library = pya.Layout()
for path in cell_gds:
    library.read(path)
say(f"read {len(cell_gds)} cell libraries")

# Replace each placed macro's LEF view by its layout
replaced = 0
emptied = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in sizes:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
        replaced += 1
    elif no_layout.match(cell.name):
        emptied.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    say(f"no layout for {', '.join(sorted(missing))}")
    sys.exit(1)
say(f"{replaced} cells merged, {len(emptied)} SRAM cells left empty ({', '.join(sorted(emptied))})")

# Write the merged GDS
layout.write(gds_path)
say(f"wrote {gds_path}")

# Draw the SRAMs in grey and the cells of each unit in a colour of their own, about 800 pixels wide
units = [
    (r"g_engine\W*0\W", "#d04848"),
    (r"g_engine\W*1\W", "#e08838"),
    (r"g_engine\W*2\W", "#d8c028"),
    (r"g_engine\W*3\W", "#a8d040"),
    (r"u_attributes/", "#40b070"),
    (r"u_builder/", "#30a8c0"),
    (r"u_merge/", "#4070d8"),
    (r"u_sequencer/", "#8058d0"),
    (r"u_loader/", "#c058c0"),
    (r"u_control/", "#e0e0e0"),
]
picture = pya.Layout()
picture.dbu = layout.dbu
frame = picture.create_cell(top.name)
macro_layer = picture.layer(100, 0)
unit_layers = [picture.layer(101 + index, 0) for index in range(len(units))]
other_layer = picture.layer(200, 0)
frame.shapes(picture.layer(235, 0)).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if no_layout.match(name):
        frame.shapes(macro_layer).insert(sizes[name].transformed(instance.cplx_trans))
        continue
    if name not in sizes or name.startswith(("FILLER", "TAPCELL")):
        continue
    path = str(instance.property(1) or "")
    layer = other_layer
    for index, (pattern, color) in enumerate(units):
        if re.match(pattern, path):
            layer = unit_layers[index]
            break
    frame.shapes(layer).insert(instance.bbox())
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
colors = [((235, 0), "#303030"), ((100, 0), "#909090"), ((200, 0), "#606060")]
colors += [((101 + index, 0), color) for index, (pattern, color) in enumerate(units)]
for (number, datatype), color in colors:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
box = frame.dbbox()
width = 800
view.save_image(picture_path, width, int(width * box.height() / box.width()))
say(f"wrote {picture_path}")
