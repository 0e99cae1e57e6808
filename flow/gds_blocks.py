import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="level's layout with each hardened block as an empty cell")
parser.add_argument("--out", required=True)
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS")
arguments = parser.parse_args()


def stop(reason):
    print(f"gds_blocks: {reason}")
    sys.exit(1)


def contents(cell):
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index))
        texts = sorted((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each()
                       if shape.is_text())
        if not region.is_empty() or texts:
            shapes[layout.get_info(index).to_s()] = (region, cell.shapes(index).size(), texts)
    placements = sorted((instance.cell.name, str(instance.cplx_trans), instance.size())
                        for instance in cell.each_inst())
    return shapes, placements


def same(cell, other):
    own, own_placements = contents(cell)
    theirs, their_placements = contents(other)
    if set(own) != set(theirs) or own_placements != their_placements:
        return False
    return all(own[layer][1:] == theirs[layer][1:] and (own[layer][0] ^ theirs[layer][0]).is_empty()
               for layer in own)


layout = db.Layout()
layout.read(arguments.gds)

# BLOCKS
# def2stream would read a block's layout on top of the kit's cells, and the reader adds the block's copy of
# every kit cell and via to the cell of the same name, so each of their shapes came twice. Here a block's
# cells that the level already defines are taken as the level's, after a check that both are the same, and
# only the block's own cells are copied in.
for entry in arguments.block:
    name, path = entry.split("=", 1)
    target = layout.cell(name)
    if target is None:
        stop(f"{arguments.gds} has no cell {name}")
    if not target.is_empty():
        stop(f"cell {name} of {arguments.gds} is not empty")
    source = db.Layout()
    source.read(path)
    if source.dbu != layout.dbu:
        stop(f"{path} has a database unit of {source.dbu} um, {arguments.gds} {layout.dbu} um")
    source_top = source.cell(name)
    if source_top is None:
        stop(f"{path} has no cell {name}")

    mapping = {source_top.cell_index(): target.cell_index()}
    copied = [source_top.cell_index()]
    shared = 0
    for index in source_top.called_cells():
        cell = source.cell(index)
        existing = layout.cell(cell.name)
        if existing is None:
            mapping[index] = layout.add_cell(cell.name)
            copied.append(index)
        elif same(existing, cell):
            mapping[index] = existing.cell_index()
            shared += 1
        else:
            stop(f"cell {cell.name} of {path} differs from the cell of that name in {arguments.gds}")

    layers = db.LayerMapping()
    layers.create_full(layout, source)
    for index in copied:
        cell = source.cell(index)
        merged = layout.cell(mapping[index])
        merged.copy_shapes(cell, layers)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            merged.insert(array)
    print(f"gds_blocks: {name} from {path}, {len(copied)} cells copied, {shared} taken as the level's own")

layout.write(arguments.out)
