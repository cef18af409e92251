# Top GDS with the tile's layout
#
# Arguments (klayout -rd): top_gds, tile_gds, gds_file.

import re
import shutil
import sys

import pya


def differences(a, b):
    """Differences of two cell trees, except kit cells that the top's stream renamed as NAME$N."""
    found = []
    diff = pya.LayoutDiff()

    # Give each event a callback of its own arity, which KLayout requires
    def only(label):
        return lambda item, properties: found.append(f"{label}: {item}")

    def cell_only(label):
        return lambda cell: found.append(f"{label}: {cell.name}")

    # A layer that one layout alone has counts where the cell tree draws on it
    def layer_only(label, cell):
        def seen(layer):
            index = cell.layout().find_layer(layer)
            if index is not None and not cell.begin_shapes_rec(index).at_end():
                found.append(f"{label}: {layer}")
        return seen

    def renamed(first, second):
        if re.sub(r"\$\d+$", "", first.name) != second.name:
            found.append(f"cell names {first.name} and {second.name}")

    for side in ("a", "b"):
        for kind in ("box", "polygon", "path", "text", "edge", "instance"):
            setattr(diff, f"on_{kind}_in_{side}_only", only(f"{kind} only in {side}"))
        setattr(diff, f"on_cell_in_{side}_only", cell_only(f"cell only in {side}"))
        setattr(diff, f"on_layer_in_{side}_only", layer_only(f"layer only in {side}", a if side == "a" else b))
    diff.on_dbu_differs = lambda first, second: found.append(f"database units {first} and {second}")
    diff.on_bbox_differs = lambda first, second: found.append(f"bounding boxes {first} and {second}")
    diff.on_cell_name_differs = renamed
    diff.compare(a, b, pya.LayoutDiff.Verbose | pya.LayoutDiff.SmartCellMapping)
    return found


print(f"gds: reading {top_gds} and {tile_gds}")
top = pya.Layout()
top.read(top_gds)
tile = pya.Layout()
tile.read(tile_gds)
tile_top = tile.top_cell()
if tile_top.name != "router_tile":
    print(f"gds: FAIL, {tile_gds} has top cell {tile_top.name}, not router_tile")
    sys.exit(1)

# Keep the top's stream where its tile cell holds the tile's own layout
# Streaming the top renames the tile's copies of the kit cells (NAME$1), which is no difference of layout.
held = top.cell("router_tile")
if held is None or held.bbox().empty():
    print("gds: the top's stream holds no layout of router_tile")
else:
    found = differences(held, tile_top)
    renamed = sum(1 for index in held.each_child_cell() if "$" in top.cell(index).name)
    if not found:
        print(f"gds: the top's router_tile matches {tile_gds}, with {renamed} kit cells renamed")
        shutil.copyfile(top_gds, gds_file)
        print(f"gds: copied {top_gds} to {gds_file} unchanged")
        sys.exit(0)
    print(f"gds: the top's router_tile differs from {tile_gds} in {len(found)} places, first {found[:3]}")

# Merge the tile's layout over the top's tile cell, and drop the cells left unused
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
top.read(tile_gds, options)
for cell in [top.cell(index) for index in top.each_top_cell()]:
    if cell.name != "router":
        cell.prune_cell()
if len(list(top.each_top_cell())) != 1:
    print("gds: FAIL, the merged stream has more than one top cell")
    sys.exit(1)
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
top.write(gds_file, save)
print(f"gds: merged {tile_gds} into {gds_file}")
