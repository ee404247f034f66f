#!/usr/bin/env python3
"""Comparison of two GDS files below Metal1"""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
LAYOUTS = []
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
DEFAULT_LAYERS = os.path.join(KIT, "libs.tech", "klayout", "tech", "sg13g2.lyp")
DEFAULT_TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")


def layer_names(table):
    """Name each GDS layer number from the kit's layer table, by the name before the purpose"""
    names = {}
    for entry in ElementTree.parse(table).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match and "." in name:
            names.setdefault(int(match.group(1)), name.split(".")[0])
    return names


def metal_stack(tech_lef):
    """List the routing and cut layers of the technology LEF from Metal1 up"""
    layers = []
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and name:
            if name == "Metal1" or layers:
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(name)
            name = None
    return layers


def base_cells(layout, metal_numbers):
    """Find the cells whose hierarchy holds a shape on a layer below Metal1"""
    own = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in metal_numbers:
            continue
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty():
                own.add(cell.cell_index())
    holding = set()
    for cell in layout.each_cell():
        if cell.cell_index() in own or any(child in own for child in cell.called_cells()):
            holding.add(cell.name)
    return holding


def placements(top, holding):
    """Count a cell's instances of cells below Metal1 by master, position and orientation"""
    counted = collections.Counter()
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in holding:
            continue
        trans = instance.trans
        key = (master, trans.disp.x, trans.disp.y, trans.rot)
        if instance.is_regular_array():
            key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
        counted[key] += 1
    return counted


def own_labels(layout, metal_numbers):
    """Count each cell's own labels on the layers below Metal1 by layer, string, place, orientation and size"""
    labels = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in metal_numbers:
            continue
        for cell in layout.each_cell():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                label = shape.text
                labels[cell.name][(info.layer, info.datatype, label.string, label.x, label.y, label.trans.rot,
                                   label.size, label.font, int(label.halign), int(label.valign))] += 1
    return labels


def labelled_cells(layout, labels):
    """Find the cells whose hierarchy holds a label below Metal1"""
    own = {layout.cell_by_name(name) for name in labels}
    return {cell.name for cell in layout.each_cell()
            if cell.cell_index() in own or any(child in own for child in cell.called_cells())}


def placed_labels(layout, labels):
    """Count the labels of the top cell as placed, through every level of the hierarchy"""
    totals = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        total = sum(labels.get(cell.name, {}).values())
        for instance in cell.each_inst():
            total += totals[instance.cell_index] * (instance.size() if instance.is_regular_array() else 1)
        totals[index] = total
    return totals[layout.top_cell().cell_index()]


def describe_label(cell, key, dbu):
    layer, datatype, string, x, y, rotation = key[:6]
    orientation = ("r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135")[rotation]
    return (f"'{string}' on {layer}/{datatype} in {cell} at ({x * dbu:.3f}, {y * dbu:.3f}) {orientation}, "
            f"size {key[6] * dbu:g} um")


def layer_change(pair):
    """Give the area removed and added on one layer, in square database units"""
    layer, datatype = pair
    store = db.DeepShapeStore()
    regions = [db.Region(layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype)), store)
               for layout in LAYOUTS]
    change = regions[0] ^ regions[1]
    if change.is_empty():
        return 0, 0

    # Clip the base to the change, as a boolean on the whole layer can take minutes
    change.flatten()
    base = db.Region(db.RecursiveShapeIterator(LAYOUTS[0], LAYOUTS[0].top_cell(), LAYOUTS[0].layer(layer, datatype),
                                               change, True))
    removed = (change & base).area()
    return removed, change.area() - removed


def describe(key, dbu):
    orientation = ("r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135")[key[3]]
    return f"{key[0]} at ({key[1] * dbu:.3f}, {key[2] * dbu:.3f}) {orientation}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--layers", default=DEFAULT_LAYERS,
                        help="the kit's layer table")
    parser.add_argument("--tech-lef", default=DEFAULT_TECH_LEF)
    parser.add_argument("--report", help="file that gets the report as well")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Sort the layers into the metal stack and those below Metal1
    for path in (args.base, args.revised, args.layers, args.tech_lef):
        if not os.path.isfile(path):
            print(f"compare-gds: FAIL, no file {path}")
            return 1
    names = layer_names(args.layers)
    stack = metal_stack(args.tech_lef)
    numbers = {name: number for number, name in names.items()}
    missing = [name for name in stack if name not in numbers]
    if not stack or missing:
        print(f"compare-gds: FAIL, the layer table does not name the metal stack {' '.join(missing or ['Metal1'])}")
        return 1
    metal_numbers = {numbers[name] for name in stack}

    # Read both files
    say(f"compare-gds: {args.base} against {args.revised}")
    for path in (args.base, args.revised):
        layout = db.Layout()
        layout.read(path)
        LAYOUTS.append(layout)
    base, revised = LAYOUTS
    if base.top_cell().name != revised.top_cell().name or base.dbu != revised.dbu:
        say(f"compare-gds: top cells {base.top_cell().name} and {revised.top_cell().name} differ")
        return 1
    dbu = base.dbu

    # Compare every layer through the hierarchy, four layers at a time
    found = sorted({(info.layer, info.datatype) for layout in LAYOUTS for info in layout.layer_infos()})
    below = [pair for pair in found if pair[0] not in metal_numbers]
    above = [pair for pair in found if pair[0] in metal_numbers]
    say(f"compare-gds: {len(below)} layers below Metal1 and {len(above)} in the metal stack")
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        changes = dict(zip(below + above, pool.map(layer_change, below + above, chunksize=1)))
    differences = 0
    for layer, datatype in below:
        removed, added = changes[(layer, datatype)]
        name = names.get(layer, "not in the layer table")
        if removed or added:
            differences += 1
            say(f"  DIFFERENT {name} {layer}/{datatype}: {removed * dbu * dbu:.4f} um2 removed, "
                f"{added * dbu * dbu:.4f} um2 added")
        else:
            say(f"  same      {name} {layer}/{datatype}")

    # Compare the placed cells. The flow's GDS names no instance, so a cell is known by its master, place and
    # orientation: a swapped master shows at an unchanged place, and a moved cell as one gone and one new.
    holding = base_cells(base, metal_numbers) | base_cells(revised, metal_numbers)
    counts = [placements(layout.top_cell(), holding) for layout in LAYOUTS]
    gone = counts[0] - counts[1]
    new = counts[1] - counts[0]
    say(f"compare-gds: {sum(counts[0].values())} and {sum(counts[1].values())} placed cells below Metal1")
    unmatched = list(new)
    for key in sorted(gone):
        twin = [other for other in unmatched if other[1:] == key[1:]]
        moved = [other for other in unmatched if other[0] == key[0] and other[3:] == key[3:]]
        if twin:
            say(f"  RESIZED {describe(key, dbu)} is now {twin[0][0]}")
            unmatched.remove(twin[0])
        elif moved:
            say(f"  MOVED {describe(key, dbu)} to {describe(moved[0], dbu)}")
            unmatched.remove(moved[0])
        else:
            say(f"  REMOVED {describe(key, dbu)}")
    for key in unmatched:
        say(f"  ADDED {describe(key, dbu)}")
    differences += sum(gone.values()) + sum(new.values())

    # Compare each cell's own labels below Metal1, then the places of labelled cells inside every cell but the
    # top, whose placements are compared above
    labels = [own_labels(layout, metal_numbers) for layout in LAYOUTS]
    for side, layout, found_labels in zip(("base", "revised"), LAYOUTS, labels):
        own = sum(sum(counted.values()) for counted in found_labels.values())
        say(f"compare-gds: {own} labels below Metal1 in {len(found_labels)} cells of the {side}, "
            f"{placed_labels(layout, found_labels)} as placed")
    for cell in sorted(set(labels[0]) | set(labels[1])):
        gone = labels[0][cell] - labels[1][cell]
        new = labels[1][cell] - labels[0][cell]
        unmatched = list(new)
        for key in sorted(gone):
            moved = [other for other in unmatched if other[:3] == key[:3]]
            if moved:
                say(f"  LABEL MOVED {describe_label(cell, key, dbu)} to {describe_label(cell, moved[0], dbu)}")
                unmatched.remove(moved[0])
            else:
                say(f"  LABEL REMOVED {describe_label(cell, key, dbu)}")
        for key in unmatched:
            say(f"  LABEL ADDED {describe_label(cell, key, dbu)}")
        differences += sum(gone.values()) + sum(new.values())
    labelled = labelled_cells(base, labels[0]) | labelled_cells(revised, labels[1])
    for name in sorted({cell.name for cell in base.each_cell()} & {cell.name for cell in revised.each_cell()}):
        if name == base.top_cell().name:
            continue
        counts = [placements(layout.cell(name), labelled) for layout in LAYOUTS]
        for key in sorted(counts[0] - counts[1]):
            say(f"  LABELLED CELL REMOVED {describe(key, dbu)} in {name}")
        for key in sorted(counts[1] - counts[0]):
            say(f"  LABELLED CELL ADDED {describe(key, dbu)} in {name}")
        differences += sum((counts[0] - counts[1]).values()) + sum((counts[1] - counts[0]).values())

    # List the metal and via layers that changed, for the record
    say("compare-gds: metal and via layers (for the record)")
    for layer, datatype in above:
        removed, added = changes[(layer, datatype)]
        if removed or added:
            say(f"  changed   {names[layer]} {layer}/{datatype}: {removed * dbu * dbu:.4f} um2 removed, "
                f"{added * dbu * dbu:.4f} um2 added")

    verdict = "PASS" if differences == 0 else f"FAIL, {differences} differences below Metal1"
    say(f"compare-gds: {verdict} ({time.time() - started:.0f} s)")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
