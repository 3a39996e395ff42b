# =============================================================================
# mask_compare.py    Layer-by-layer comparison of two GDS layouts
# =============================================================================

import re
import sys

import klayout.db as db

base_file, revised_file, properties_file = sys.argv[1:4]

# Layer names from the kit's layer properties
names = {}
for name, layer, datatype in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(properties_file).read()):
    names[(int(name), int(layer))] = datatype
if not names:
    sys.exit(f"FAIL no layer names in {properties_file}")


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


base, base_top = load(base_file)
revised, revised_top = load(revised_file)
if base_top.name != revised_top.name:
    sys.exit(f"FAIL top cells differ: {base_top.name} and {revised_top.name}")
if base.dbu != revised.dbu:
    sys.exit("FAIL database units differ")

keys = set()
for layout in (base, revised):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# Flat shape counts: each cell's shapes times its placements in the top
def placements(layout, top):
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            array = instance.cell_inst
            size = array.na * array.nb if array.is_regular_array() else 1
            child = instance.cell_index
            count[child] = count.get(child, 0) + count.get(index, 0) * size
    return count


def flat_count(layout, top, layer, placed):
    return sum(layout.cell(index).shapes(layer).size() * number for index, number in placed.items())


base_placed = placements(base, base_top)
revised_placed = placements(revised, revised_top)

# Shapes of the whole hierarchy, compared hierarchically
store = db.DeepShapeStore()
changed = []
print(f"{'Layer':<22} {'Base shapes':>12} {'Revised shapes':>15} {'Added um2':>10} {'Removed um2':>12}")
for key in sorted(keys):
    regions = []
    counts = []
    for layout, top, placed in ((base, base_top, base_placed), (revised, revised_top, revised_placed)):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            counts.append(0)
            continue
        counts.append(flat_count(layout, top, index, placed))
        regions.append(db.Region(top.begin_shapes_rec(index), store))
    added = (regions[1] - regions[0]).area() * base.dbu ** 2
    removed = (regions[0] - regions[1]).area() * base.dbu ** 2
    name = names.get(key, f"{key[0]}/{key[1]}")
    if added or removed:
        changed.append(name)
    if counts[0] or counts[1]:
        print(f"{name:<22} {counts[0]:>12} {counts[1]:>15} {added:>10.3f} {removed:>12.3f}")

print("MASKS changed: " + (" ".join(changed) if changed else "none"))
