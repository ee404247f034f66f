#!/usr/bin/env python3
"""Run the bench's window step at several clk periods, on both revisions, with or without a fault.

Each revision's bench is built once in its own folder under --out and run with +test=window at every
period of --periods (scripts/run_bench.py --period). The RTL and the bench are copied under --out. With
--fault, the fault's patch from tests/cases/faults is planted in those copies (of the RTL or of the
bench) before the respin's patch is applied to the RTL's copy, or, for a fault of the respin alone
(--respin-fault), in the respin's patched copy. The committed files and the build folders of the flow
are never touched.

Each run's verdict and its lines from the window step's checks ("race:") are printed. The script
exits with 1 when a run's verdict differs from --expect: pass without a fault, fail with one.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"base": "design.json", "respin": "eco/design.json"}
RESPIN_PREFIX = "build/respin/rtl/"
FAULTS = ROOT / "tests" / "cases" / "faults"


def patch(folder, patch_file):
    """Apply a patch with -p1 in folder, and fail on any rejected hunk."""
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(folder),
                             "-i", str(patch_file)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout)
        raise SystemExit(f"window-step: {patch_file} does not apply in {folder}")


def sources(out, fault, respin_fault):
    """Folders holding each revision's RTL, and the bench's folder, for this run: copies, with the fault."""
    work = out / "sources"
    if work.exists():
        shutil.rmtree(work)
    base = work / "base"
    shutil.copytree(ROOT / "rtl", base / "rtl")
    shutil.copytree(ROOT / "tb", base / "tb")
    if fault:
        patch(base, fault)
    respin = work / "respin"
    shutil.copytree(base / "rtl", respin / "rtl")
    patch(respin, ROOT / "eco" / "respin.patch")
    if respin_fault:
        patch(respin, respin_fault)
    return {"base": base / "rtl", "respin": respin / "rtl", "tb": base / "tb"}


def design_copy(out, revision, folders):
    """The revision's design description with its RTL and bench read from the copies."""
    design = json.loads((ROOT / DESIGNS[revision]).read_text())
    files = []
    for name in design["files"]:
        stem = name[len(RESPIN_PREFIX):] if name.startswith(RESPIN_PREFIX) else name[len("rtl/"):]
        files.append(str(folders[revision] / stem))
    design["files"] = files
    bench = []
    for name in design["bench"]["files"]:
        if not name.startswith("tb/"):
            raise SystemExit(f"window-step: bench file {name} is not under tb/")
        bench.append(str(folders["tb"] / name[len("tb/"):]))
    design["bench"]["files"] = bench
    path = out / f"design_{revision}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--periods", nargs="+", type=float, required=True)
    parser.add_argument("--revisions", nargs="+", choices=sorted(DESIGNS), default=["base", "respin"])
    parser.add_argument("--fault", help="a patch of the RTL or the bench, under tests/cases/faults")
    parser.add_argument("--respin-fault", help="a patch of the respin's patched RTL, under tests/cases/faults")
    parser.add_argument("--expect", choices=["pass", "fail"])
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    out = (ROOT / options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    fault = (ROOT / options.fault).resolve() if options.fault else None
    respin_fault = (ROOT / options.respin_fault).resolve() if options.respin_fault else None
    for given in (fault, respin_fault):
        if given and not given.is_file():
            raise SystemExit(f"window-step: no fault patch {given}")
    expect = options.expect or ("fail" if fault or respin_fault else "pass")
    folders = sources(out, fault, respin_fault)

    mismatches = []
    for revision in options.revisions:
        design = design_copy(out, revision, folders)
        build = out / f"bench_{revision}"
        for period in options.periods:
            run = subprocess.run([sys.executable, str(ROOT / "scripts" / "run_bench.py"), "--design", str(design),
                                  "--build", str(build), "--only", "test=window", "--period", str(period),
                                  "--jobs", str(options.jobs)],
                                 cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            logs = sorted(build.glob(f"test=window*period_ns={period}.log"))
            lines = logs[0].read_text().splitlines() if logs else []
            verdict = "pass" if run.returncode == 0 else "fail"
            print(f"window-step: {revision} at {period} ns: {verdict.upper()}")
            if not logs:
                print(run.stdout[-2000:])
            shown = [line for line in lines if "race:" in line or "clearing write" in line]
            for line in shown[:12]:
                print(f"    {line}")
            if len(shown) > 12:
                print(f"    ... {len(shown) - 12} more lines of the step's checks")
            if verdict != expect:
                mismatches.append(f"{revision} at {period} ns")
    if mismatches:
        print(f"window-step: expected every run to {expect}, but not: " + ", ".join(mismatches))
        return 1
    print(f"window-step: every run gave the expected {expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
