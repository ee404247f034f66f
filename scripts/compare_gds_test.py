#!/usr/bin/env python3
"""Show that the GDS comparison fails on a moved cell, a resized one and a moved or added label"""

import argparse
import os
import subprocess
import sys
import time

import klayout.db as db

import compare_gds

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_gds.py")


def standard_cell_instance(top, master):
    for instance in top.each_inst():
        if instance.cell.name == master and not instance.is_regular_array():
            return instance
    return None


def first_label(layout, metal_numbers):
    """Find a label below Metal1, searching the cells by name"""
    below = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metal_numbers]
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        for index in below:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                return cell, index, shape
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="a routed GDS to damage")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.gds):
        print(f"compare-gds-test: FAIL, no GDS at {args.gds}")
        return 1

    # Choose a drive-1 cell whose drive-2 twin the layout also holds
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    names = {cell.name for cell in layout.each_cell()}
    pairs = sorted(name for name in names if name.startswith("sg13g2_") and name.endswith("_1")
                   and name[:-1] + "2" in names and not name.startswith("sg13g2_fill"))
    if not pairs:
        print("compare-gds-test: FAIL, the layout holds no cell with a larger drive of the same function")
        return 1
    small = pairs[0]
    large = small[:-1] + "2"

    # Write one copy with a cell moved by one site and one with a cell swapped for its larger drive
    cases = []
    instance = standard_cell_instance(top, small)
    origin = instance.trans.disp
    instance.transform(db.Trans(db.Vector(round(0.48 / layout.dbu), 0)))
    moved = os.path.join(args.work, "moved.gds")
    layout.write(moved)
    cases.append(("moved cell", moved, "MOVED", f"{small} at ({origin.x * layout.dbu:.3f}", True))
    instance.transform(db.Trans(db.Vector(-round(0.48 / layout.dbu), 0)))
    instance.cell_index = layout.cell_by_name(large)
    resized = os.path.join(args.work, "resized.gds")
    layout.write(resized)
    cases.append(("resized cell", resized, "RESIZED", f"is now {large}", True))
    print(f"compare-gds-test: wrote {small} moved by 0.48 um and swapped for {large}", flush=True)

    # Write one copy with a label below Metal1 moved by one site in its cell, and one with a supply label added
    # at the middle of the top cell. Labels leave every layer's shapes as they were.
    layout = db.Layout()
    layout.read(args.gds)
    metal_numbers = {number for number, name in compare_gds.layer_names(compare_gds.DEFAULT_LAYERS).items()
                     if name in compare_gds.metal_stack(compare_gds.DEFAULT_TECH_LEF)}
    found = first_label(layout, metal_numbers)
    if not found:
        print("compare-gds-test: FAIL, the layout holds no label below Metal1 to move")
        return 1
    cell, index, shape = found
    info = layout.get_info(index)
    label = shape.text
    shape.transform(db.Trans(db.Vector(round(0.48 / layout.dbu), 0)))
    label_moved = os.path.join(args.work, "label_moved.gds")
    layout.write(label_moved)
    cases.append(("label moved", label_moved, "LABEL MOVED",
                  f"'{label.string}' on {info.layer}/{info.datatype} in {cell.name}", False))
    shape.transform(db.Trans(db.Vector(-round(0.48 / layout.dbu), 0)))
    box = layout.top_cell().bbox()
    layout.top_cell().shapes(index).insert(db.Text("VDD", db.Trans(box.center().to_v())))
    label_added = os.path.join(args.work, "label_added.gds")
    layout.write(label_added)
    cases.append(("label added", label_added, "LABEL ADDED",
                  f"'VDD' on {info.layer}/{info.datatype} in {layout.top_cell().name}", False))
    print(f"compare-gds-test: wrote '{label.string}' on {info.layer}/{info.datatype} of {cell.name} moved by 0.48 um, "
          f"and 'VDD' added to {layout.top_cell().name}", flush=True)

    # Each copy must fail the comparison and name its change. A moved or resized cell also changes the layers,
    # and a label none.
    failures = 0
    for name, path, word, detail, shapes_change in cases:
        report = os.path.join(args.work, f"{name.replace(' ', '_')}.txt")
        print(f"compare-gds-test: comparing the {name} copy", flush=True)
        result = subprocess.run([sys.executable, SCRIPT, args.gds, path, "--report", report],
                                capture_output=True, text=True)
        text = result.stdout
        found = [line for line in text.splitlines() if line.strip().startswith((word, "DIFFERENT"))]
        layers_changed = any("DIFFERENT" in line for line in found)
        if result.returncode == 1 and any(word in line and detail in line for line in found) \
                and layers_changed == shapes_change:
            print(f"compare-gds-test: {name} fails the comparison as it should:", flush=True)
            for line in found:
                print("  " + line.strip(), flush=True)
        else:
            failures += 1
            print(f"compare-gds-test: FAIL, the {name} copy was not reported (exit {result.returncode})", flush=True)
            print(text + result.stderr, flush=True)

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"compare-gds-test: {verdict} ({time.time() - started:.0f} s)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
