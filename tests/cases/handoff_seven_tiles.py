# Top GDS with one tile missing
#
# Arguments (klayout -rd): gds_file. The router places seven router_tile instances, each a bare outline.

import pya

layout = pya.Layout()
layout.dbu = 0.001
outline = layout.layer(235, 0)
tile = layout.create_cell("router_tile")
tile.shapes(outline).insert(pya.Box(0, 0, 118800, 118800))
router = layout.create_cell("router")
router.shapes(outline).insert(pya.Box(0, 0, 542916, 325350))
for index in range(7):
    column, row = index % 4, index // 4
    router.insert(pya.CellInstArray(tile.cell_index(), pya.Trans(16272 + column * 130536, 12192 + row * 182208)))
layout.write(gds_file)
print(f"case: wrote {gds_file} with 7 tiles")
