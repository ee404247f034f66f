#!/usr/bin/env python3
"""Show that the GDS comparison fails on a moved cell and on a resized one"""

import argparse
import os
import subprocess
import sys
import time

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_gds.py")


def standard_cell_instance(top, master):
    for instance in top.each_inst():
        if instance.cell.name == master and not instance.is_regular_array():
            return instance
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
    cases.append(("moved", moved, "MOVED", f"{small} at ({origin.x * layout.dbu:.3f}"))
    instance.transform(db.Trans(db.Vector(-round(0.48 / layout.dbu), 0)))
    instance.cell_index = layout.cell_by_name(large)
    resized = os.path.join(args.work, "resized.gds")
    layout.write(resized)
    cases.append(("resized", resized, "RESIZED", f"is now {large}"))
    print(f"compare-gds-test: wrote {small} moved by 0.48 um and swapped for {large}", flush=True)

    # Each copy must fail the comparison and name its change
    failures = 0
    for name, path, word, detail in cases:
        report = os.path.join(args.work, f"{name}.txt")
        result = subprocess.run([sys.executable, SCRIPT, args.gds, path, "--report", report],
                                capture_output=True, text=True)
        text = result.stdout
        found = [line for line in text.splitlines() if line.strip().startswith((word, "DIFFERENT"))]
        if result.returncode == 1 and any(word in line and detail in line for line in found) \
                and any("DIFFERENT" in line for line in found):
            print(f"compare-gds-test: {name} cell fails the comparison as it should:", flush=True)
            for line in found:
                print("  " + line.strip(), flush=True)
        else:
            failures += 1
            print(f"compare-gds-test: FAIL, the {name} cell was not reported (exit {result.returncode})", flush=True)
            print(text + result.stderr, flush=True)

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"compare-gds-test: {verdict} ({time.time() - started:.0f} s)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
