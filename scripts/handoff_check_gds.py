# GDS read back
#
# Arguments (klayout -rd): gds_file, top (its top cell), lef_file (its abstract), def_file (the level's DEF and
# its blocks' DEFs, comma-separated, for the names of their vias), and for a level with hardened blocks macro,
# macro_lef and macro_count.

import collections
import hashlib
import os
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


def via_names(path):
    """Names of the VIA statements of a LEF, or of the VIAS section of a DEF."""
    names = set()
    in_section = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if path.endswith(".lef") and words[0] == "VIA" and len(words) > 1:
                names.add(words[1])
            elif words[0] == "VIAS":
                in_section = True
            elif in_section and words[0] == "END":
                break
            elif in_section and words[0] == "-" and len(words) > 1:
                names.add(words[1])
    return names


def geometry(shape):
    """A shape as its polygon, so that a box and the same rectangle drawn as a polygon are equal."""
    if shape.is_text():
        text = shape.text
        return f"text {text} size {text.size} font {text.font} align {text.halign} {text.valign}"
    return f"polygon {shape.polygon}"


def shapes_of(layout, cell):
    """A cell's own shapes with their properties, by layer and datatype."""
    found = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = sorted(
                (geometry(shape), str(shape.properties())) for shape in cell.shapes(index).each()
            )
    return found


def signature(layout, index, known):
    """Digest of a cell's shapes and of its instances, each child counted by its own digest."""
    if index not in known:
        held = layout.cell(index)
        instances = sorted(
            (signature(layout, instance.cell_index, known), str(instance.cell_inst.cplx_trans),
             str(instance.cell_inst.a), str(instance.cell_inst.b), instance.cell_inst.na, instance.cell_inst.nb,
             str(instance.properties()))
            for instance in held.each_inst()
        )
        text = repr((shapes_of(layout, held), instances))
        known[index] = hashlib.sha256(text.encode()).hexdigest()
    return known[index]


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

# Read the kit's cells, and the vias that the DEF reader draws as cells of the design
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
kit = {}
for flavour in ["L", "R", "SL"]:
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    kit.update({held.name: (library, held) for held in library.each_cell()})
vias = via_names(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for path in [path for path in globals().get("def_file", "").split(",") if path]:
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    vias |= via_names(path)
design = {top} | {name for name in [globals().get("macro", "")] if name} | {f"VIA_{name}" for name in vias}
print(f"check: {len(kit)} kit cells, {len(vias)} vias named by the LEF and DEF files")

# Count the cells that are neither the kit's nor the design's, such as a kit cell renamed NAME$1
names = [held.name for held in layout.each_cell()]
renamed = sorted(name for name in names if name not in kit and name not in design)
print(f"check: {len(renamed)} renamed cells, first {renamed[:5]}")

# Count the kit cells whose layout is not the kit's
unlike_kit = sorted(
    name for name in names
    if name in kit and (layout.cell(name).child_instances() > 0
                        or shapes_of(layout, layout.cell(name)) != shapes_of(*kit[name]))
)

# Count the cells that hold the same layout as another cell
# Only cells alike in outline, shape counts and instance count are compared in full, because the top cell
# alone holds millions of instances.
groups = collections.defaultdict(list)
for held in layout.each_cell():
    counts = tuple(held.shapes(index).size() for index in layout.layer_indexes())
    groups[(held.bbox().to_s(), counts, held.child_instances())].append(held.cell_index())
known = {}
alike = collections.defaultdict(list)
for indexes in [indexes for indexes in groups.values() if len(indexes) > 1]:
    for index in indexes:
        alike[signature(layout, index, known)].append(layout.cell(index).name)
copies = sorted(name for group in alike.values() for name in sorted(group)[1:])
duplicates = len(copies) + len(unlike_kit)
print(f"check: {duplicates} duplicate cells, {len(copies)} with the layout of another cell (first {copies[:5]}), "
      f"{len(unlike_kit)} kit cells unlike the kit's GDS (first {unlike_kit[:5]})")
if renamed or duplicates:
    stop(f"{len(renamed)} renamed cells, {duplicates} duplicate cells")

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
