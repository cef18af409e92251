# Top GDS with the tile's own copies of kit cells
#
# Arguments (klayout -rd): gds_file. The router and its eight tiles place INVx1_ASAP7_75t_L, each tile through a
# copy renamed INVx1_ASAP7_75t_L$1, and each tile places a BUFx2_ASAP7_75t_L that lacks one shape of the kit's.

import os

import pya

kit = pya.Layout()
kit.read(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "gds", "asap7sc7p5t_28_L_220121a.gds"))
layout = pya.Layout()
layout.dbu = kit.dbu
outline = layout.layer(235, 0)


# Copy one kit cell under a name of its own
def copy_kit_cell(name, new_name):
    cell = layout.create_cell(new_name)
    cell.copy_tree(kit.cell(name))
    return cell


inverter = copy_kit_cell("INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L")
copy = copy_kit_cell("INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L$1")
buffer = copy_kit_cell("BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L")

# Drop the first shape of the buffer's first drawn layer
for index in layout.layer_indexes():
    if not buffer.shapes(index).is_empty():
        buffer.shapes(index).erase(next(iter(buffer.shapes(index).each())))
        break

tile = layout.create_cell("router_tile")
tile.shapes(outline).insert(pya.Box(0, 0, 475200, 475200))
tile.insert(pya.CellInstArray(copy.cell_index(), pya.Trans(4000, 4000)))
tile.insert(pya.CellInstArray(buffer.cell_index(), pya.Trans(40000, 4000)))
router = layout.create_cell("router")
router.shapes(outline).insert(pya.Box(0, 0, 2171664, 1301400))
router.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(4000, 4000)))
for index in range(8):
    column, row = index % 4, index // 4
    router.insert(pya.CellInstArray(tile.cell_index(), pya.Trans(65088 + column * 522144, 48768 + row * 728832)))
layout.write(gds_file)
print(f"case: wrote {gds_file} with 8 tiles, a renamed inverter and a buffer short of one shape")
