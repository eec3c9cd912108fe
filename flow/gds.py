import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = ["R", "L", "SL"]
macros = ["fakeram_256x64", "fakeram7_256x32"]

# layer map and reader settings of the platform, with the paths made absolute
# so that the vias survive wherever the DEF lies
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_tags]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)

# cells as instances of the kit's layouts, macros abstract
config.macro_resolution_mode = 0
config.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vt_tags
]

layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"expected one top cell in {def_file}, found {len(tops)}")

missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in macros and cell.name != tops[0].name:
        missing.append(cell.name)
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing)[:10])}")

layout.write(gds_file)
print(f"wrote {gds_file} with {layout.cells()} cells")
