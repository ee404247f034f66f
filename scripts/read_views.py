#!/usr/bin/env python3
"""Hand-off view read-back"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import compare_liberty  # noqa: E402

MODES = ("func", "shift")


def die_size(def_file):
    """Read the die from the DEF header, in um."""
    with open(def_file) as stream:
        units = None
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise SystemExit(f"read-views: no DIEAREA in {def_file}")


def run(command, log, env=None):
    """Run one tool into its log and return its exit status and output."""
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        return status, stream.read()


def warnings_of(text):
    return [line for line in text.splitlines() if re.match(r"\s*(\[)?(Warning|WARNING|Error|ERROR)", line)]


def check_gds(views, width, height):
    """Read the GDS in KLayout and compare its top cell with the die."""
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(os.path.join(views, "shorelark_ere.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox()
    print(f"read-views: GDS top cell {', '.join(tops)}, {box.width():.2f} x {box.height():.2f} um")
    failures = []
    if tops != ["shorelark_ere"]:
        failures.append(f"GDS top cells are {tops}")
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        failures.append(f"GDS is {box.width():.2f} x {box.height():.2f} um, the die {width:.2f} x {height:.2f} um")
    return failures


def check_abstract(views, lefs, width, height, pitch, work):
    """Place the abstract in a test top in OpenROAD and join it to TopMetal2 straps."""
    top = os.path.join(work, "test_top.v")
    ports = compare_liberty.module_ports(os.path.join(views, "shorelark_ere.v"))
    with open(top, "w") as stream:
        stream.write(compare_liberty.model_wrapper(ports).replace(compare_liberty.MODEL_TOP, "shorelark_ere_test_top"))
    env = dict(os.environ, TECH_LEF=lefs[0], SC_LEF=lefs[1], VIEWS_LEF=os.path.join(views, "shorelark_ere.lef"),
               VIEWS_TEST_TOP=top, VIEWS_DIE=f"{width} {height}", VIEWS_STRAP_PITCH=str(pitch))
    log = os.path.join(work, "abstract.log")
    print(f"read-views: abstract in OpenROAD, log {log}", flush=True)
    status, text = run(["openroad", "-exit", "-no_init", "-threads", "4", "flow/check_abstract.tcl"], log, env)
    for line in text.splitlines():
        if line.startswith("abstract:"):
            print(f"read-views: {line}")
    if status != 0 or "abstract: PASS" not in text:
        return [f"abstract check failed (exit {status}), see {log}"]
    return []


def check_models(views, corners, sta, work):
    """Read each timing model alone in sta."""
    script = os.path.join(work, "read_models.tcl")
    with open(script, "w") as stream:
        for corner in corners:
            stream.write(f"read_liberty {os.path.join(views, f'shorelark_ere_{corner}.lib')}\n")
            stream.write(f'puts "read-views: read the {corner} model"\n')
    log = os.path.join(work, "models.log")
    status, text = run(sta + ["-no_init", "-no_splash", "-exit", script], log)
    failures = [f"model: {line}" for line in warnings_of(text)]
    if status != 0 or text.count("read-views: read the") != len(corners):
        failures.append(f"sta could not read the models (exit {status}), see {log}")
    print(f"read-views: {len(corners)} models read by sta with {len(warnings_of(text))} warnings")
    return failures


def bounded_inputs(sdc_file):
    """Ports that a set_max_delay -ignore_clock_latency bounds from, such as asynchronous resets."""
    with open(sdc_file) as stream:
        commands = stream.read().replace("\\\n", " ").splitlines()
    ports = set()
    for command in commands:
        if command.startswith("set_max_delay ") and "-ignore_clock_latency" in command and "-from " in command:
            start = command.split("-from ", 1)[1].split(" -to ", 1)[0]
            ports.update(re.findall(r"get_ports \{([^}]+)\}", start))
    return sorted(ports)


def check_timing(views, corner, mode, libs, sta, work):
    """Read the netlist, one corner's parasitics and one mode's SDC in sta, and time them."""
    log = os.path.join(work, f"sta_{mode}_{corner}.log")
    sdc = os.path.join(views, f"shorelark_ere_{mode}.sdc")
    env = dict(os.environ, READ_LIBS=" ".join(libs), READ_NETLIST=os.path.join(views, "shorelark_ere.v"),
               READ_SPEF=os.path.join(views, f"shorelark_ere_{corner}.spef"), READ_SDC=sdc,
               READ_BOUNDED_INPUTS=" ".join(bounded_inputs(sdc)))
    status, text = run(sta + ["-no_init", "-no_splash", "-exit", "flow/read_views.tcl"], log, env)
    failures = [f"{mode} {corner}: {line.strip()}" for line in warnings_of(text)]
    failures += [f"{mode} {corner}: {line[len('read-views: FAIL '):]}" for line in text.splitlines()
                 if line.startswith("read-views: FAIL")]
    summary = [line for line in text.splitlines() if line.startswith("read-views:") and "FAIL" not in line]
    if status != 0 or not summary:
        failures.append(f"{mode} {corner}: sta failed (exit {status}), see {log}")
    for line in summary:
        print(f"read-views: {mode} {corner}: {line[len('read-views: '):]}", flush=True)
    return failures


def compare_model(views, corner, libs, sta, work):
    """Hold one corner's model to the block's own port timing."""
    command = [sys.executable, os.path.join(HERE, "compare_liberty.py"),
               "--model", os.path.join(views, f"shorelark_ere_{corner}.lib"), "--libs", *libs,
               "--netlist", os.path.join(views, "shorelark_ere.v"),
               "--spef", os.path.join(views, f"shorelark_ere_{corner}.spef"),
               "--sdc", os.path.join(views, "shorelark_ere_func.sdc"),
               "--work", os.path.join(work, f"compare_{corner}"), "--sta", " ".join(sta)]
    log = os.path.join(work, f"compare_{corner}.log")
    status, text = run(command, log)
    print(f"read-views: model against block at {corner}, log {log}")
    print(text.rstrip())
    return [] if status == 0 else [f"{corner} model differs from the block, see {log}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="a revision's view folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's routed DEF")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", action="append", required=True,
                        help="a corner's name, then its cell and SRAM libraries (once a corner)")
    parser.add_argument("--lefs", nargs=2, required=True, help="technology and cell LEF")
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--sta", default="sta -threads 4")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    libs = {entry[0]: entry[1:] for entry in args.libs}
    missing = [corner for corner in args.corners if corner not in libs]
    if missing:
        raise SystemExit(f"read-views: no libraries for {missing}")
    sta = args.sta.split()
    work = os.path.join(args.views, "read_back")
    os.makedirs(work, exist_ok=True)
    width, height = die_size(args.def_file)

    # Read the layout views, then the timing views corner by corner
    failures = check_gds(args.views, width, height)
    failures += check_abstract(args.views, args.lefs, width, height, args.strap_pitch, work)
    failures += check_models(args.views, args.corners, sta, work)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(check_timing, args.views, corner, mode, libs[corner], sta, work)
                for corner in args.corners for mode in MODES]
        jobs += [pool.submit(compare_model, args.views, corner, libs[corner], sta, work) for corner in args.corners]
        for job in jobs:
            failures += job.result()

    for failure in failures:
        print(f"read-views: FAIL {failure}")
    if failures:
        print(f"read-views: FAIL {len(failures)} problems in {args.views}")
        return 1
    print(f"read-views: PASS {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
