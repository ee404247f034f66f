#!/usr/bin/env python3
"""Reset order runs of the RTL in the simulator and in Verilator"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
BENCH = ["tb/ere_tb_flop_values.sv", "tb/ere_reset_order_tb.sv"]
TOP = "ere_reset_order_tb"


def source_files(design, sources):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(kit, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [os.path.join(kit, name + ".v") for name in SRAMS]
    files.append(os.path.join(ROOT, "tb", "cells", "sg13g2_slgcp_1.sv"))
    with open(os.path.join(ROOT, design)) as stream:
        files += [os.path.join(sources, name) for name in json.load(stream)["files"]]
    files += [os.path.join(ROOT, name) for name in BENCH]
    return files


def run(name, command, log_path, started):
    """Run one simulation, pass on its progress and errors, and return whether it passed"""
    print(f"reset-order: {name}, log in {log_path}", flush=True)
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith(("reset-order:", "ERROR", "RESET ORDER")):
                print("  " + line.rstrip(), flush=True)
        code = process.wait()
    passed = code == 0 and "RESET ORDER PASS" in lines
    print(f"reset-order: {name} {'passes' if passed else 'FAILS'} ({time.time() - started:.0f} s)", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL files")
    parser.add_argument("--sources", default=ROOT, help="folder that the RTL files of the description are in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list and plusargs")
    parser.add_argument("--verilator", default="verilator", help="Verilator command")
    parser.add_argument("--period", type=float, default=8.51, help="clk period in ns")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # List the sources
    files = source_files(args.design, os.path.abspath(args.sources))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"reset-order: FAIL, missing {' '.join(missing)}")
        return 1
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")
    plusargs = [f"+period_ns={args.period}"]
    print(f"reset-order: the RTL of {args.design} in {os.path.abspath(args.sources)}, clk {args.period} ns",
          flush=True)

    # Run in the simulator
    results = []
    simulator = shlex.split(args.simulator)
    if not simulator:
        print("reset-order: FAIL, no simulator command given")
        return 1
    results.append(run("the simulator", simulator + [file_list] + plusargs,
                       os.path.join(work, "simulator.log"), started))

    # Build with Verilator, then run
    build_log = os.path.join(work, "verilator_build.log")
    print(f"reset-order: building with Verilator, log in {build_log}", flush=True)
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
        "-j", str(args.jobs), "--top-module", TOP, "-Mdir", os.path.join(work, "obj"), "-o", "bench",
    ] + files
    with open(build_log, "w") as log:
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if build.returncode != 0:
        print(f"reset-order: FAIL, the Verilator build ended with exit {build.returncode}")
        return 1
    results.append(run("Verilator", [os.path.join(work, "obj", "bench"), "+verilator+quiet"] + plusargs,
                       os.path.join(work, "verilator.log"), started))

    if not all(results):
        print(f"reset-order: FAIL ({time.time() - started:.0f} s)")
        return 1
    print(f"reset-order: PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
