#!/usr/bin/env python3
"""RTL lint"""

import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]


def main():
    design = json.loads((ROOT / "design.json").read_text())
    sram_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    verilate = shlex.split(os.environ.get("VERILATE") or "verilator")

    # lint the design with the macro and cell models as libraries
    command = verilate + ["--lint-only", "-Wall", "-Wno-fatal", "--top-module", design["top"]]
    for name in SRAM_MODELS:
        command += ["-v", str(sram_dir / name)]
    command += ["-v", str(ROOT / "tb/cells/sg13g2_slgcp_1.sv")]
    command += [str(ROOT / name) for name in design["files"]]
    print("lint: " + design["top"] + f" from {len(design['files'])} files", flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    ours = [line for line in result.stdout.splitlines()
            if line.startswith("%") and "sg13g2_sram" not in line and "tb/cells" not in line]
    for line in ours:
        print(line)
    warnings = sum(1 for line in ours if line.startswith("%Warning"))
    errors = sum(1 for line in ours if line.startswith("%Error"))
    print(f"lint: {errors} errors, {warnings} warnings")
    return 1 if result.returncode != 0 or errors else 0


if __name__ == "__main__":
    sys.exit(main())
