#!/usr/bin/env python3
"""Testbench runner"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]
CELL_MODELS = ["tb/cells/sg13g2_slgcp_1.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/bench")
    parser.add_argument("--only", help="run only the runs whose plusargs contain this text")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period", type=float,
                        help="run at this clk period in ns instead of the design's, and name the logs after it")
    options = parser.parse_args()

    design = json.loads((ROOT / options.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"] if options.period is None else options.period
    sram_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    verilate = shlex.split(os.environ.get("VERILATE") or "verilator")
    build = ROOT / options.build
    build.mkdir(parents=True, exist_ok=True)

    # build the bench once
    sources = [str(sram_dir / name) for name in SRAM_MODELS]
    sources += [str(ROOT / name) for name in CELL_MODELS]
    sources += [str(ROOT / name) for name in design["files"]]
    sources += [str(ROOT / name) for name in bench["files"]]
    command = verilate + [
        "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-j", str(options.jobs), "--top-module", bench["top"], "-Mdir", str(build / "obj"),
        "-o", "bench",
    ]
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        command.append(f"+define+{define}")
    for folder in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{ROOT / folder}")
    command += sources
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        print("bench: missing " + ", ".join(missing))
        return 1
    print(f"bench: building from {options.design}", flush=True)
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / "build.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print("bench: build failed")
        return 1
    print(f"bench: built in {time.time() - started:.0f} s", flush=True)

    # run each plusargs entry from the project root
    failures = []
    total = 0.0
    ran = 0
    for plusargs in bench["plusargs"]:
        if options.only and options.only not in plusargs:
            continue
        name = ",".join(part.lstrip("+") for part in plusargs.split())
        if options.period is not None:
            name += f",period_ns={period}"
        arguments = ["+verilator+quiet"] + shlex.split(plusargs) + [f"+period_ns={period}"]
        started = time.time()
        ran += 1
        try:
            run = subprocess.run([str(build / "obj" / "bench")] + arguments, cwd=ROOT, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=bench.get("seconds", 40) * 3)
            output = run.stdout
            code = run.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            code = "timeout"
        seconds = time.time() - started
        total += seconds
        (build / (name.replace("/", "_") + ".log")).write_text(output)
        # skip the simulator's own closing notices
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        passed = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        for line in lines:
            if line.startswith("FIGURE"):
                print(f"  {name}: {line}")
        print(f"bench: {name} {'pass' if passed else 'FAIL'} ({seconds:.1f} s)", flush=True)
        if not passed:
            failures.append(name)
            print("\n".join(lines[-15:]))
    print(f"bench: {total:.1f} s in all runs")
    if ran == 0:
        print(f"bench: no run matches {options.only!r}")
        return 1
    if failures:
        print("bench: failed runs: " + ", ".join(failures))
        return 1
    print("bench: all runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
