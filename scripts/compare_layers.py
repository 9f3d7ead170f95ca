# Base and respin layers below Metal1

import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

failures = []


def fail(message):
    print(f"FAIL: {message}", flush=True)
    failures.append(message)


# Find the metal stack in the technology LEF, from Metal1 up, routing and cut layers alike
stack = []
with open(tech_lef) as lef:
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+(\w+)", lef.read(), re.M):
        if name == "Metal1" or (stack and kind in ("ROUTING", "CUT")):
            stack.append(name)
if "Metal1" not in stack:
    fail(f"{tech_lef} has no layer Metal1")

# Take every GDS layer number that the map gives those layers, with all its datatypes
stack_numbers = set()
with open(layer_map) as rows:
    for row in rows:
        fields = row.split()
        if len(fields) >= 4 and not row.startswith("#") and fields[0] in stack:
            stack_numbers.add(int(fields[-2]))
print(f"metal stack: {' '.join(stack)} on GDS layers {sorted(stack_numbers)}", flush=True)

# Name the layers from the kit's layer properties where it has them
names = {}
for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
    source = entry.findtext("source") or ""
    found = re.match(r"(\d+)/(\d+)", source)
    if found and entry.findtext("name"):
        names[(int(found.group(1)), int(found.group(2)))] = entry.findtext("name")

# Read both layouts
layouts = {}
for role, path in (("base", base), ("respin", respin)):
    start = time.time()
    layout = pya.Layout()
    layout.read(path)
    layouts[role] = layout
    print(f"{role}: {path}, top cell {layout.top_cell().name}, {time.time() - start:.0f} s", flush=True)
if layouts["base"].dbu != layouts["respin"].dbu:
    fail(f"database units differ: {layouts['base'].dbu} and {layouts['respin'].dbu}")
if layouts["base"].top_cell().name != layouts["respin"].top_cell().name:
    fail("top cells differ")

# List the layers below Metal1 that either file holds
layers = set()
for layout in layouts.values():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in stack_numbers:
            layers.add((info.layer, info.datatype))
print(f"{len(layers)} layers to compare", flush=True)

# Compare each layer with a hierarchical XOR, so that cells drawn alike in both files cost little
store = pya.DeepShapeStore()
store.threads = int(threads)


def region(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index), store)


for number, datatype in sorted(layers):
    start = time.time()
    label = f"{number}/{datatype} ({names.get((number, datatype), 'unnamed')})"
    difference = region(layouts["base"], number, datatype) ^ region(layouts["respin"], number, datatype)
    if difference.is_empty():
        print(f"layer {label}: same ({time.time() - start:.0f} s)", flush=True)
    else:
        box = difference.bbox()
        scale = layouts["base"].dbu
        fail(f"layer {label}: {difference.count()} polygons differ within ({box.left * scale:.2f}, "
             f"{box.bottom * scale:.2f}) to ({box.right * scale:.2f}, {box.top * scale:.2f}) um")

if failures:
    print(f"LAYER COMPARE FAIL: {len(failures)} differences")
    sys.exit(1)
print("LAYER COMPARE PASS")
