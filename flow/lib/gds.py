# GDS stream of a level's final DEF
#
# Arguments (klayout -rd): def_file, gds_file, and for a level with hardened blocks macro_lef and macro_gds,
# each a comma-separated list of the blocks' abstracts and streams.

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
print(f"gds: streaming {def_file} to {gds_file}")

# Take the platform's layer map and reader settings
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name the LEFs by full path
# The map's own LEF path counts from the DEF's folder, and a DEF read from elsewhere would lose its vias.
flavours = ["L", "R", "SL"]
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
]
blocks_lef = [os.path.abspath(path) for path in globals().get("macro_lef", "").split(",") if path]
blocks_gds = [os.path.abspath(path) for path in globals().get("macro_gds", "").split(",") if path]
lefdef.lef_files = list(lefdef.lef_files) + blocks_lef

# Take each cell's layout from the kit's GDS, as an instance
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours
] + blocks_gds

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {top.name}, {layout.cells()} cells")

# Stop on a cell without layout
empty = [
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).bbox().empty()
]
if empty:
    print(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")
    sys.exit(1)

# Write no time stamps, so that the same layout always streams to the same bytes, and a level's sign-off
# record, which names its GDS by hash, still holds after a rebuild
options = technology.save_layout_options.dup()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file}")
