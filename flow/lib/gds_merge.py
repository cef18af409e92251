# GDS stream with hardened blocks merged
#
# Arguments (klayout -rd): def_file, gds_file, macro_lef and macro_gds, as for gds.py.

import os
import sys

import pya


def stop(message):
    print(f"gds: FAIL, {message}")
    sys.exit(1)


def geometry(shape):
    """A shape as its polygon, or a text with its size and alignment.

    A box and the same rectangle drawn as a polygon count as equal, because the DEF reader draws its vias as
    polygons and a stream read back gives them as boxes."""
    if shape.is_text():
        text = shape.text
        return f"text {text} size {text.size} font {text.font} align {text.halign} {text.valign}"
    return f"polygon {shape.polygon}"


def content(layout, cell):
    """Shapes by layer and instances by child name, each with its properties, in a fixed order."""
    shapes = {}
    for index in layout.layer_indexes():
        held = cell.shapes(index)
        if held.is_empty():
            continue
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = sorted(
            (geometry(shape), str(shape.properties())) for shape in held.each()
        )
    instances = sorted(
        (layout.cell(instance.cell_index).name, str(instance.cell_inst.cplx_trans), str(instance.cell_inst.a),
         str(instance.cell_inst.b), instance.cell_inst.na, instance.cell_inst.nb, str(instance.properties()))
        for instance in cell.each_inst()
    )
    return shapes, instances


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
print(f"gds: streaming {def_file} to {gds_file}")

# Take the platform's layer map and reader settings
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name the LEFs by full path
flavours = ["L", "R", "SL"]
lefdef.read_lef_with_def = False
blocks_lef = [os.path.abspath(path) for path in macro_lef.split(",") if path]
blocks_gds = [os.path.abspath(path) for path in macro_gds.split(",") if path]
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + blocks_lef
)

# Take the kit cells' layout from the kit's GDS and leave each block as an empty placeholder
# The reader copies a block's stream as a tree of its own, so a kit cell that the block and the level both
# use would come in twice, the block's copy renamed NAME$1.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours
]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {top.name}, {layout.cells()} cells")

for path in blocks_gds:
    block = pya.Layout()
    block.read(path)
    tops = [block.cell(index) for index in block.each_top_cell()]
    if len(tops) != 1:
        stop(f"{path} has top cells {[cell.name for cell in tops]}")
    name = tops[0].name
    placeholder = layout.cell(name)
    if placeholder is None or not placeholder.is_ghost_cell():
        stop(f"{def_file} places no empty {name} to take {path}")
    if block.dbu != layout.dbu:
        stop(f"{path} has a database unit of {block.dbu} um, the level {layout.dbu} um")

    # Check that each cell the block shares with the level by name holds the same layout
    shared = [index for index in tops[0].called_cells() if layout.cell(block.cell(index).name) is not None]
    differing = [
        block.cell(index).name
        for index in shared
        if content(block, block.cell(index)) != content(layout, layout.cell(block.cell(index).name))
    ]
    if differing:
        stop(f"{len(differing)} cells of {path} differ from the level's cells of the same name, "
             f"first {sorted(differing)[:5]}")
    print(f"gds: {name} shares {len(shared)} cells with {top.name}, each the same")

    # Read the block into its placeholder and keep the level's copy of every shared cell
    # The reader fills an empty placeholder of the same name even when it skips the existing cells.
    before = {cell.name for cell in layout.each_cell()}
    load = pya.LoadLayoutOptions()
    load.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, load)
    added = {cell.name for cell in layout.each_cell()} - before
    print(f"gds: merged {path} into {name}, {len(added)} cells added")
    if layout.cell(name).is_ghost_cell():
        stop(f"{name} is still empty after reading {path}")

# Stop on a cell without layout, a second top cell or a renamed cell
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()]
if empty:
    stop(f"{len(empty)} cells have no layout, first {sorted(empty)[:5]}")
tops = [layout.cell(index).name for index in layout.each_top_cell()]
if tops != [top.name]:
    stop(f"the merged layout has top cells {tops}")
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    stop(f"{len(renamed)} cells renamed, first {sorted(renamed)[:5]}")

# Write no time stamps, so that the same layout always streams to the same bytes
save = technology.save_layout_options.dup()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}, {sum(1 for _ in layout.each_cell())} cells")
