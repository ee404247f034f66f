#!/usr/bin/env python3
"""Four-state reset run of the RTL or a layout netlist"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def kit_models(cells):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    srams = os.path.join(kit, "sg13g2_sram", "verilog")
    models = [os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(srams, name + ".v") for name in SRAMS]
    if cells:
        verilog = os.path.join(kit, "sg13g2_stdcell", "verilog")
        models = [os.path.join(verilog, "sg13g2_udp.v"), os.path.join(verilog, "sg13g2_stdcell.v")] + models
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="layout netlist; the RTL of design.json without it")
    parser.add_argument("--sources", default=ROOT, help="folder that holds the RTL files of design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list and plusargs")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    # List the design and its models
    if args.netlist:
        if not os.path.isfile(args.netlist):
            print(f"reset-x: FAIL, no netlist at {args.netlist}")
            return 1
        design = [os.path.abspath(args.netlist)]
        models = kit_models(cells=True)
        what = args.netlist
    else:
        with open(os.path.join(ROOT, "design.json")) as stream:
            files = json.load(stream)["files"]
        design = [os.path.join(os.path.abspath(args.sources), name) for name in files]
        models = kit_models(cells=False) + [os.path.join(ROOT, "tb", "cells", "sg13g2_slgcp_1.sv")]
        what = f"the RTL in {args.sources}"
    missing = [path for path in models + design if not os.path.isfile(path)]
    if missing:
        print(f"reset-x: FAIL, missing {' '.join(missing)}")
        return 1
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        for path in models + design + [os.path.join(ROOT, "tb", "ere_reset_x_tb.sv")]:
            stream.write(path + "\n")

    # Run it, passing on the testbench's progress
    if not shlex.split(args.simulator):
        print("reset-x: FAIL, no simulator command given")
        return 1
    log_path = os.path.join(args.work, "simulation.log")
    print(f"reset-x: simulating {what}, log in {log_path}", flush=True)
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(args.simulator) + [file_list], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith(("reset-x:", "ERROR", "RESET X")):
                print("  " + line.rstrip(), flush=True)
        code = process.wait()
    passed = code == 0 and "RESET X PASS" in lines
    if not passed:
        print(f"reset-x: FAIL, the simulation ended with exit {code} ({time.time() - started:.0f} s)")
        return 1
    print(f"reset-x: PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
