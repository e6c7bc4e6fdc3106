#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter
from xml.etree import ElementTree

import klayout.db as db


class MaskError(Exception):
    pass


# LAYER NAMES
# From layer properties (.lyp) first, then from the LEF/DEF layer map of a technology file (.lyt)
# for a layer that the properties leave unnamed, such as the die area.
def layer_names(paths):
    names = {}
    for path in paths:
        try:
            tree = ElementTree.parse(path)
        except (OSError, ElementTree.ParseError) as error:
            raise MaskError(f"layer map {path}: {error}") from None
        for properties in tree.iter("properties"):
            source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", properties.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", properties.findtext("name") or "").strip()
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
        for layer_map in tree.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError(f"layer map {' '.join(paths)}: no layers")
    return names


# LAYOUTS
def read_gds(path):
    if not os.path.isfile(path):
        raise MaskError(f"{path}: missing")
    if not os.access(path, os.R_OK):
        raise MaskError(f"{path}: not readable")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path}: cannot read: {str(error).splitlines()[0]}") from None
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise MaskError(f"{path}: {len(tops)} top cells, one expected")
    if layout.top_cell().bbox().empty():
        raise MaskError(f"{path}: top cell {layout.top_cell().name} is empty")
    return layout


def index_of(layout, key):
    return layout.find_layer(key[0], key[1])


def top_instances(layout, top):
    names = [layout.cell(index).name for index in range(layout.cells())]
    arrays = [instance.cell_inst for instance in top.each_inst()]
    keys = [(names[array.cell_index], str(array).split(" ", 1)[1]) for array in arrays]
    return arrays, keys


# SHAPES OF ONE LAYER
def own_region(layout, cell, key):
    index = index_of(layout, key)
    return db.Region() if index is None else db.Region(cell.shapes(index))


def own_texts(layout, cell, key):
    index = index_of(layout, key)
    if index is None:
        return Counter()
    return Counter((shape.text.string, shape.text.x, shape.text.y)
                   for shape in cell.shapes(index).each() if shape.is_text())


def flat_region(layout, cell, key, window=None):
    index = index_of(layout, key)
    if index is None:
        return db.Region()
    if window is None:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(db.RecursiveShapeIterator(layout, cell, index, window, False)) & window


def flat_texts(layout, cell, key):
    index = index_of(layout, key)
    found = Counter()
    if index is None:
        return found
    iterator = cell.begin_shapes_rec(index)
    while not iterator.at_end():
        if iterator.shape().is_text():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def text_difference(old, new):
    return sum(((old - new) + (new - old)).values())


# CHANGED CELLS
# A cell below the top is changed when it is in one layout only or when it or any cell under it
# differs by a shape, text or instance. The diff compares shapes as written, so two cells that
# differ only in how equal geometry is cut into shapes count as changed, which costs time only.
def changed_cells(base, eco, top_name):
    names = {cell.name for cell in base.each_cell()} | {cell.name for cell in eco.each_cell()}
    flags = db.LayoutDiff.Silent | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
    changed = set()
    for name in names - {top_name}:
        old, new = base.cell(name), eco.cell(name)
        if old is None or new is None or not db.LayoutDiff().compare(old, new, flags):
            changed.add(name)
    return changed


# TOP INSTANCES THAT DIFFER
# Instances of the top that the other top lacks, and every instance of a changed cell, go into a
# scratch cell of their own layout.
def differing_instances(layout, arrays, keys, only, changed):
    remaining = Counter(only)
    cell = layout.create_cell("ECO_MASKS_DIFFERING")
    count = 0
    for array, key in zip(arrays, keys):
        if remaining[key] > 0 or key[0] in changed:
            if remaining[key] > 0:
                remaining[key] -= 1
            cell.insert(array)
            count += 1
    return cell, count


# COMPARISON BY CELL
# Outside the differing instances and the top's own shapes both layouts are the same, so the
# flattened XOR lies inside the XOR of those two parts. It is then taken exactly, from every shape
# of both layouts, in the boxes around that candidate.
def compare_by_cell(base, eco, keys):
    base_top, eco_top = base.top_cell(), eco.top_cell()
    changed = changed_cells(base, eco, base_top.name)
    base_arrays, base_keys = top_instances(base, base_top)
    eco_arrays, eco_keys = top_instances(eco, eco_top)
    base_instances, eco_instances = Counter(base_keys), Counter(eco_keys)
    base_part, base_count = differing_instances(base, base_arrays, base_keys, base_instances - eco_instances, changed)
    eco_part, eco_count = differing_instances(eco, eco_arrays, eco_keys, eco_instances - base_instances, changed)
    results = {}
    for key in keys:
        candidate = ((own_region(base, base_top, key) + flat_region(base, base_part, key))
                     ^ (own_region(eco, eco_top, key) + flat_region(eco, eco_part, key)))
        if candidate.is_empty():
            polygons = db.Region()
        else:
            window = candidate.extents().merged()
            polygons = flat_region(base, base_top, key, window) ^ flat_region(eco, eco_top, key, window)
        texts_differing = text_difference(own_texts(base, base_top, key) + flat_texts(base, base_part, key),
                                      own_texts(eco, eco_top, key) + flat_texts(eco, eco_part, key))
        results[key] = (polygons, texts_differing)
    note = (f"{len(changed)} cells below the top changed, top instances {base_count} of "
            f"{sum(base_instances.values())} and {eco_count} of {sum(eco_instances.values())} differ")
    return results, note


# FLAT COMPARISON
def compare_flat(base, eco, keys):
    results = {}
    for key in keys:
        polygons = flat_region(base, base.top_cell(), key) ^ flat_region(eco, eco.top_cell(), key)
        results[key] = (polygons, text_difference(flat_texts(base, base.top_cell(), key),
                                                  flat_texts(eco, eco.top_cell(), key)))
    return results, "every layer flattened"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("--layers", nargs="+", required=True,
                        help="KLayout layer properties (.lyp) and technology (.lyt) that name the layers")
    parser.add_argument("--flat", action="store_true", help="XOR the flattened layouts, layer by layer")
    args = parser.parse_args()
    start = time.time()
    try:
        names = layer_names(args.layers)
        base = read_gds(args.base_gds)
        eco = read_gds(args.eco_gds)
        if base.top_cell().name != eco.top_cell().name:
            raise MaskError(f"top cells {base.top_cell().name} and {eco.top_cell().name} differ")
        if abs(base.dbu - eco.dbu) > 1e-12:
            raise MaskError(f"database units {base.dbu} and {eco.dbu} differ")
    except MaskError as error:
        print(f"masks: FAIL {error}")
        return 1

    keys = sorted({(info.layer, info.datatype) for layout in (base, eco)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    top_name = base.top_cell().name
    compare = compare_flat if args.flat else compare_by_cell
    results, note = compare(base, eco, keys)

    # TABLE
    differ, same = [], []
    print(f"masks: {args.base_gds} against {args.eco_gds}, top cell {top_name}")
    print(f"{'layer':<20} {'gds':>7}  {'result':<8} {'xor polygons':>12} {'xor area um2':>14} {'texts differ':>12}")
    for key in keys:
        polygons, texts_differing = results[key]
        name = names.get(key, "not in the layer map")
        label = f"{name} ({key[0]}/{key[1]})"
        if polygons.is_empty() and texts_differing == 0:
            same.append(label)
            result = "same"
        else:
            differ.append(label)
            result = "differs"
        area = polygons.area() * base.dbu * base.dbu
        print(f"{name:<20} {key[0]:>3}/{key[1]:<3}  {result:<8} {polygons.count():>12} {area:>14.4f} {texts_differing:>12}")
    print(f"differ ({len(differ)}): {', '.join(differ) or 'none'}")
    print(f"same ({len(same)}): {', '.join(same) or 'none'}")
    print(f"masks: {len(differ)} of {len(keys)} layers differ, {note}, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
