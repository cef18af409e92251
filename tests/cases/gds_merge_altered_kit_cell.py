# Tile GDS whose copy of a kit cell lacks one shape
#
# Arguments (klayout -rd): tile_gds, gds_file, cell (a kit cell that the tile and the top both place).

import pya

layout = pya.Layout()
layout.read(tile_gds)
altered = layout.cell(cell)
if altered is None:
    raise SystemExit(f"case: {tile_gds} holds no cell {cell}")

# Drop the first shape of the cell's first drawn layer
for index in layout.layer_indexes():
    if not altered.shapes(index).is_empty():
        altered.shapes(index).erase(next(iter(altered.shapes(index).each())))
        break

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"case: wrote {gds_file}, {cell} short of one shape")
