import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", help="netlist whose block instances the layout must hold")
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                    help="hardened block whose own layout the layout must hold unchanged")
arguments = parser.parse_args()
design = arguments.design
failures = []


def fail(reason):
    failures.append(reason)


def finish(summary):
    for reason in failures:
        print(f"handoff-check: FAIL gds {design}: {reason}")
    if failures:
        sys.exit(1)
    print(f"handoff-check: PASS gds {design}: {summary}")
    sys.exit(0)


for path in [arguments.gds, arguments.lef] + [entry.split("=", 1)[-1] for entry in arguments.block] + \
        ([arguments.netlist] if arguments.netlist else []):
    if not os.path.isfile(path):
        fail(f"missing view {path}")
if failures:
    finish("")

# LAYER MAP
# Pin shapes and labels sit on the layer numbers of the kit's KLayout technology.
technology = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
with open(technology) as handle:
    entries = re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", handle.read())
pin_layers = {name: (int(layer), int(datatype)) for name, kind, layer, datatype in entries if kind == "PIN"}
label_layers = {name: (int(layer), int(datatype)) for name, kind, layer, datatype in entries if kind == "LABEL"}
if not pin_layers or not label_layers:
    fail(f"no pin or label layers in {technology}")
    finish("")

# LEF
# The macro's size and each pin's use and port rectangles, in um.
size = None
pins = {}
with open(arguments.lef) as handle:
    macro = pin = layer = None
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != design:
            continue
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if len(words) != 6 or layer is None:
                fail(f"unparsed line {number} of {arguments.lef}: {line.strip()}")
                continue
            pins[pin]["rects"].append((layer, tuple(float(word) for word in words[1:5])))
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = layer = None
        elif words[0] == "END" and words[1:] == [design]:
            macro = None
if size is None:
    fail(f"{arguments.lef} gives no size of macro {design}")
if not pins:
    fail(f"{arguments.lef} gives no pin of macro {design}")
if failures:
    finish("")

# LAYOUT
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{arguments.gds} has top cells {tops}, not {design} alone")
    finish("")
top = layout.cell(design)
unit = layout.dbu


def to_box(rect):
    return db.Box(*(round(value / unit) for value in rect))


# OUTLINE
# The cell's extent is the macro's size from the origin, to the database unit.
expected = to_box((0.0, 0.0) + size)
if top.bbox() != expected:
    fail(f"cell extent {top.bbox().to_dtype(unit)} um, the LEF size {size[0]} by {size[1]} um from the origin")

# PINS
# Every LEF port rectangle is a pin shape of its layer with the pin's label inside, and every pin shape and
# label of the layout belongs to a LEF pin. Only the cell's own shapes count, not those of its cells.
shapes = {}
for name, (number, datatype) in pin_layers.items():
    index = layout.find_layer(number, datatype)
    boxes = set()
    if index is not None:
        for shape in top.shapes(index).each():
            if not shape.is_text():
                boxes.add(shape.bbox())
    shapes[name] = boxes
labels = {}
for name, (number, datatype) in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((name, shape.text_pos))

matched = set()
rect_count = 0
missing = []
for pin, entry in sorted(pins.items()):
    if not entry["rects"]:
        fail(f"LEF pin {pin} has no port rectangle")
        continue
    for layer, rect in entry["rects"]:
        rect_count += 1
        box = to_box(rect)
        if layer not in shapes:
            fail(f"LEF pin {pin} is on {layer}, which has no pin layer in {technology}")
        elif box not in shapes[layer]:
            missing.append(f"{pin} on {layer} at {rect}")
        else:
            matched.add((layer, box))
    inside = [(layer, point) for layer, point in labels.get(pin, [])
              if any(layer == rect_layer and to_box(rect).contains(point) for rect_layer, rect in entry["rects"])]
    if not inside:
        fail(f"LEF pin {pin} has no label inside its shapes")
if missing:
    fail(f"{len(missing)} LEF port rectangles have no pin shape, first {missing[0]}")
extra = [(layer, box) for layer, boxes in shapes.items() for box in boxes if (layer, box) not in matched]
if extra:
    layer, box = extra[0]
    fail(f"{len(extra)} pin shapes belong to no LEF pin, first on {layer} at {box.to_dtype(unit)} um")
unknown = sorted(name for name in labels if name not in pins)
if unknown:
    fail(f"{len(unknown)} labels name no LEF pin, first {unknown[0]}")

# BLOCKS
# Each hardened block's cell and every cell below it have the block's own geometry, labels, placements and
# number of shapes, and every instance in the netlist is placed in the layout. Geometry is compared merged,
# so a cell whose shapes were read in twice (the block's copy of a kit cell added to the kit's own) shows
# only in its count of shapes.
def layer_map(layout):
    return {layout.get_info(index).to_s(): index for index in layout.layer_indexes()}


def cell_contents(layout, cell, layers):
    geometry = {}
    texts = set()
    shapes = 0
    for name, index in layers.items():
        region = db.Region(cell.shapes(index))
        shapes += region.count()
        if not region.is_empty():
            geometry[name] = region
        for shape in cell.shapes(index).each():
            if shape.is_text():
                texts.add((name, shape.text_string, str(shape.text_trans)))
    placements = sorted((instance.cell.name, str(instance.cplx_trans), instance.size())
                        for instance in cell.each_inst())
    return geometry, texts, placements, shapes


blocks = []
for entry in arguments.block:
    name, path = entry.split("=", 1)
    block_layout = db.Layout()
    block_layout.read(path)
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        fail(f"no layout of block {name} in {arguments.gds}")
        continue
    if block_layout.dbu != layout.dbu:
        fail(f"{path} has a database unit of {block_layout.dbu} um, {arguments.gds} {layout.dbu} um")
        continue
    own_layers = layer_map(layout)
    block_layers = layer_map(block_layout)
    names = [block_layout.cell(index).name for index in block_layout.cell(name).called_cells()] + [name]
    differing = []
    doubled = []
    for cell_name in names:
        merged_cell = layout.cell(cell_name)
        if merged_cell is None:
            differing.append(f"{cell_name} missing")
            continue
        own = cell_contents(layout, merged_cell, own_layers)
        reference = cell_contents(block_layout, block_layout.cell(cell_name), block_layers)
        layers = set(own[0]) | set(reference[0])
        if any(layer not in own[0] or layer not in reference[0] or not (own[0][layer] ^ reference[0][layer]).is_empty()
               for layer in layers):
            differing.append(f"{cell_name} geometry")
        elif own[1] != reference[1]:
            differing.append(f"{cell_name} labels")
        elif own[2] != reference[2]:
            differing.append(f"{cell_name} placements")
        elif own[3] != reference[3]:
            doubled.append(f"{cell_name} with {own[3]} shapes, {reference[3]} in the block")
    if differing:
        fail(f"{len(differing)} of {len(names)} cells of block {name} differ from {path}, first {differing[0]}")
    if doubled:
        fail(f"{len(doubled)} of {len(names)} cells of block {name} hold more shapes than in {path}, first {doubled[0]}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    listed = 0
    if arguments.netlist:
        with open(arguments.netlist) as handle:
            listed = len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", handle.read(), re.MULTILINE))
        if placed != listed:
            fail(f"{placed} instances of {name} in {arguments.gds}, {listed} in {arguments.netlist}")
    blocks.append(f"{placed} instances of {name}, whose {len(names)} cells have the block's own geometry and"
                  f" number of shapes")

finish(f"extent {size[0]} by {size[1]} um as in the LEF, {rect_count} port rectangles of {len(pins)} pins on their"
       f" pin shapes with labels, no other pin shape or label" + "".join(f", {text}" for text in blocks))
