# Layout XOR below M1

import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya


def argument(name):
    value = globals().get(name)
    if value is None or value == "":
        return None
    return value


def fail(message):
    print(f"xor: FAIL {message}")
    sys.exit(1)


def read_layout(path):
    if not path or not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    print(f"xor: read {path}, top cell {tops[0].name}, {layout.cells()} cells")
    return layout


# Base layers from the layer properties
# The file lists the layers from the wells up. Every layer that comes before M1's
# drawing layer, and every layer numbered below it, counts as a base layer.
def base_layers(path, layouts):
    if not path or not os.path.isfile(path):
        fail(f"no layer properties file at {path}")
    entries = []
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            entries.append((re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name), int(match.group(1)), int(match.group(2))))
    metal1 = [index for index, (name, _, _) in enumerate(entries) if re.search(r"\bM1\b.*drawing", name)]
    if not metal1:
        fail(f"{path} names no M1 drawing layer")
    metal1_layer = entries[metal1[0]][1]
    layers = {(layer, datatype): name for name, layer, datatype in entries[:metal1[0]]}
    for layout in layouts:
        for info in layout.layer_infos():
            if info.layer < metal1_layer and (info.layer, info.datatype) not in layers:
                layers[(info.layer, info.datatype)] = "unlisted"
    if not layers:
        fail(f"no layer below M1 ({metal1_layer}/0) in {path}")
    print(f"xor: M1 is layer {metal1_layer}, {len(layers)} base layers: "
          + ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layers)))
    return metal1_layer, layers


# Cells that hold shapes on a base layer, at any depth
def base_cells(layout, layers):
    indexes = [layout.find_layer(layer, datatype) for layer, datatype in layers]
    indexes = [index for index in indexes if index is not None]
    found = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in indexes):
            found.add(cell_index)
        elif any(child in found for child in cell.each_child_cell()):
            found.add(cell_index)
    return {layout.cell(index).name for index in found}


# Placements of the base cells in the top cell, as name and transformation
def placements(layout, names):
    counts = collections.Counter()
    for instance in layout.top_cell().each_inst():
        cell = instance.cell
        if cell.name not in names:
            continue
        if instance.is_regular_array():
            for index_a in range(instance.na):
                for index_b in range(instance.nb):
                    trans = pya.DCplxTrans(instance.da * index_a + instance.db * index_b) * instance.dcplx_trans
                    counts[(cell.name, str(trans))] += 1
        else:
            counts[(cell.name, str(instance.dcplx_trans))] += 1
    return counts


def layer_region(layout, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index), store)


# Write a copy with one NAND2 moved right, the bad input of the check
def move_one_cell(layout, distance, out):
    names = base_cells(layout, BASE)
    for instance in layout.top_cell().each_inst():
        if instance.cell.name in names and not instance.is_regular_array() and instance.cell.name.startswith("NAND2"):
            before = str(instance.dcplx_trans)
            instance.transform(pya.DTrans(float(distance), 0.0))
            print(f"xor: moved {instance.cell.name} from {before} to {instance.dcplx_trans}")
            layout.write(out)
            print(f"xor: wrote {out}")
            return
    fail("no NAND2 cell to move")


started = time.time()
first = read_layout(argument("first"))

if argument("move"):
    METAL1, BASE = base_layers(argument("layers"), [first])
    if not argument("out"):
        fail("move needs out")
    move_one_cell(first, argument("move"), argument("out"))
    sys.exit(0)

second = read_layout(argument("second"))
METAL1, BASE = base_layers(argument("layers"), [first, second])
if first.dbu != second.dbu:
    fail(f"database units differ, {first.dbu} and {second.dbu}")
if first.top_cell().name != second.top_cell().name:
    fail(f"top cells differ, {first.top_cell().name} and {second.top_cell().name}")

# Compare the placements of every cell with base layer shapes
first_names = base_cells(first, BASE)
second_names = base_cells(second, BASE)
first_places = placements(first, first_names)
second_places = placements(second, second_names)
if not first_places or not second_places:
    fail("a layout holds no cell with base layer shapes")
only_first = first_places - second_places
only_second = second_places - first_places
print(f"xor: placements {sum(first_places.values())} and {sum(second_places.values())}, "
      f"{sum(only_first.values())} only in the first, {sum(only_second.values())} only in the second")
for (name, trans), _ in list(only_first.items())[:5]:
    print(f"xor:   first only  {name} {trans}")
for (name, trans), _ in list(only_second.items())[:5]:
    print(f"xor:   second only {name} {trans}")

# XOR each base layer over the whole hierarchy
store = pya.DeepShapeStore()
store.threads = 4
differences = 0
for (layer, datatype), name in sorted(BASE.items()):
    first_region = layer_region(first, layer, datatype, store)
    second_region = layer_region(second, layer, datatype, store)
    count = (first_region ^ second_region).count()
    differences += count
    print(f"xor: layer {layer}/{datatype} {name}: {count}")

moved = sum(only_first.values()) + sum(only_second.values())
print(f"xor: {differences} differences on base layers, {moved} placements differ, {time.time() - started:.0f} s")
if differences or moved:
    fail("the layouts differ below M1")
print("xor: PASS, no difference below M1")
