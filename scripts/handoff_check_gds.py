# GDS read back
#
# Arguments (klayout -rd): gds_file, top (its top cell), lef_file (its abstract), and for a level with hardened
# blocks macro, macro_lef and macro_count.

import re
import sys

import pya


def stop(message):
    print(f"check: FAIL, {message}")
    sys.exit(1)


def lef_size(path, name):
    text = open(path).read()
    found = re.search(rf"MACRO {name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        stop(f"{path} gives no SIZE of {name}")
    return float(found.group(1)), float(found.group(2))


print(f"check: reading {gds_file}")
layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    stop(f"{gds_file} does not read: {error}")
tops = [layout.cell(index) for index in layout.each_top_cell()]
if [cell.name for cell in tops] != [top]:
    stop(f"{gds_file} has top cells {[cell.name for cell in tops]}, not {top}")
cell = tops[0]
print(f"check: {top}, {layout.cells()} cells, {cell.child_instances()} instances in the top cell")

# Find every cell that the top reaches without layout
empty = [layout.cell(index).name for index in cell.each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    stop(f"{len(empty)} cells have no layout, first {sorted(empty)[:5]}")

# Count the hardened blocks
if globals().get("macro", ""):
    block = layout.cell(macro)
    if block is None:
        stop(f"{gds_file} holds no cell {macro}")
    placed = sum(instance.cell_inst.size() for instance in cell.each_inst()
                 if instance.cell_index == block.cell_index())
    print(f"check: {placed} instances of {macro} in {top}")
    if placed != int(macro_count):
        stop(f"{placed} instances of {macro}, not {macro_count}")


# Hold each outline to its abstract's size
def hold_outline(name, lef):
    held = layout.cell(name)
    if held is None:
        stop(f"{gds_file} holds no cell {name}")
    size = lef_size(lef, name)
    width, height = held.bbox().width() * layout.dbu, held.bbox().height() * layout.dbu
    print(f"check: {name} spans {width:.3f} by {height:.3f} um, its abstract {size[0]} by {size[1]} um")
    if width > size[0] + 0.01 or height > size[1] + 0.01 or width < 0.98 * size[0] or height < 0.98 * size[1]:
        stop(f"{name} does not fill its abstract's outline")


hold_outline(top, lef_file)
if globals().get("macro", ""):
    hold_outline(macro, macro_lef)
print(f"check: PASS, {gds_file}")
