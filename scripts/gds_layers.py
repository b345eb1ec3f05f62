"""Compares two GDS files of one block layer by layer: the shapes of the top cell, the
instances placed in it (cells and vias, counted on every layer that their cells draw on) and
the contents of every cell that both files hold. Prints each layer that differs and each
layer that is the same, named from the platform's layer properties. With a list of the layers
that may change (M1,V1,...), it fails where any other layer differs."""
import os
import re
import sys
from collections import Counter

import klayout.db as db

def layer_names():
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", open(path).read()):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = " ".join(name.split()[3:])
    return names

def cell_layers(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        layers |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers

def cell_digest(layout, cell):
    items = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            items.append((info.layer, info.datatype, str(shape)))
    for instance in cell.each_inst():
        items.append((instance.cell.name, str(instance.trans)))
    return hash(tuple(sorted(items)))

def describe(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = Counter(str(shape) for shape in top.shapes(index).each())
    instances = Counter((instance.cell.name, str(instance.cplx_trans), instance.size())
                        for instance in top.each_inst())
    memo = {}
    drawn = {cell.name: cell_layers(layout, cell, memo) for cell in layout.each_cell()}
    digests = {cell.name: cell_digest(layout, cell) for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index()}
    return shapes, instances, drawn, digests

def main():
    before = describe(sys.argv[1])
    after = describe(sys.argv[2])
    names = layer_names()
    changes = Counter()
    for key in set(before[0]) | set(after[0]):
        old = before[0].get(key, Counter())
        new = after[0].get(key, Counter())
        changes[key] += sum(((old - new) + (new - old)).values())
    moved = (before[1] - after[1]) + (after[1] - before[1])
    for (name, trans, size), count in moved.items():
        for key in before[2].get(name, set()) | after[2].get(name, set()):
            changes[key] += count
    for name in set(before[3]) & set(after[3]):
        if before[3][name] != after[3][name]:
            print(f"cell {name} differs")
            for key in before[2][name] | after[2][name]:
                changes[key] += 1
    for name in set(before[3]) ^ set(after[3]):
        print(f"cell {name} is in one file only")
    every = sorted(set(before[0]) | set(after[0]) | {key for cell in before[2].values() for key in cell})
    print(f"{'layer':<22} {'gds':>7} {'shapes differing':>17}")
    for key in every:
        label = names.get(key, "unnamed")
        print(f"{label:<22} {key[0]:>3}/{key[1]:<3} {changes[key]:>17}")
    changed = [names.get(key, f"{key[0]}/{key[1]}") for key in every if changes[key]]
    print(f"instances differing in the top cell: {sum(moved.values())}")
    print(f"layers changed: {', '.join(changed) if changed else 'none'}")
    if len(sys.argv) > 3:
        allowed = set(sys.argv[3].split(","))
        others = [name for name in changed if name.split()[0] not in allowed]
        if others:
            print(f"FAIL gds_layers: layers outside {sys.argv[3]} differ: {', '.join(others)}")
            sys.exit(1)
        print(f"PASS gds_layers: only layers of {sys.argv[3]} differ")

main()
