#!/usr/bin/env python3
"""Liberty model against block timing"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

PORT_TIMING = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "port_timing.tcl")
MODEL_TOP = "shorelark_ere_model_top"

# Lines of the mode's SDC that the model leaves out: drivers, port budgets and uncertainty. The design's
# name goes too, since the model is timed under a top of its own.
DROPPED_COMMANDS = ("current_design", "set_driving_cell", "set_input_delay", "set_output_delay",
                    "set_clock_uncertainty")


def port_clocks(sdc_text):
    """Map each port with an input or output delay to its clock and direction."""
    clocks = {}
    pattern = r"^set_(input|output)_delay .*?-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$"
    for direction, clock, port in re.findall(pattern, sdc_text, re.M):
        clocks[port] = (direction, clock)
    return clocks


def model_sdc(sdc_text):
    """Keep the clocks, exceptions, case analysis and loads of the mode."""
    kept = []
    for line in sdc_text.splitlines():
        if line.split(" ", 1)[0] in DROPPED_COMMANDS:
            continue
        kept.append(line)
    return "\n".join(kept) + "\n"


def port_delays(clocks):
    """Set every timed port's delay to 0 against its own clock."""
    lines = []
    for port, (direction, clock) in sorted(clocks.items()):
        lines.append(f"dict set ::port_clock {{{port}}} {clock}")
        lines.append(f"set_{direction}_delay 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def module_ports(netlist):
    """Read the declarations of the netlist's first module."""
    ports = []
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*sg13g2_|\s*RM_", line):
                break
    if not ports:
        raise SystemExit(f"compare-liberty: no ports found in {netlist}")
    return ports


def model_wrapper(ports):
    """Write a top that holds the model cell, with every port joined to a top port of its name."""
    names = [name for _, _, name in ports]
    lines = [f"module {MODEL_TOP} ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  shorelark_ere block (\n    {connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_sta(sta, work, label, libs, netlist, top, spef, sdc, delays):
    """Time the ports in one sta session and return the figures."""
    out = os.path.join(work, f"{label}.tsv")
    log = os.path.join(work, f"{label}.log")
    env = dict(os.environ, PORT_TIMING_LIBS=" ".join(libs), PORT_TIMING_NETLIST=netlist, PORT_TIMING_TOP=top,
               PORT_TIMING_SPEF=spef or "", PORT_TIMING_SDC=sdc, PORT_TIMING_DELAYS=delays, PORT_TIMING_OUT=out)
    if os.path.exists(out):
        os.remove(out)
    print(f"compare-liberty: timing the {label} ports in sta, log {log}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(sta + ["-no_init", "-no_splash", "-exit", PORT_TIMING], env=env, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(out):
        raise SystemExit(f"compare-liberty: sta failed on the {label} (exit {status}), see {log}")
    return read_figures(out)


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            port, kind, edge, value = line.rstrip("\n").split("\t")
            figures[(port, kind, edge)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty model of the block at one corner")
    parser.add_argument("--libs", nargs="+", required=True, help="the corner's cell and SRAM libraries")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="the corner's parasitics")
    parser.add_argument("--sdc", required=True, help="standalone SDC of the mode the model was written in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--block-timing", help="figures of an earlier block run, to time the model alone")
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--floor-ps", type=float, default=2.0, help="allowed where the relative tolerance is less")
    # The bound is a little over twice the largest difference of release 1.1's views (3.6 ps), and a 15 ps
    # change fails it even on a figure that was already 3.6 ps off the other way
    parser.add_argument("--bound-ps", type=float, default=8.0, help="largest difference allowed on any figure")
    parser.add_argument("--sta", default="sta -threads 4")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    sta = args.sta.split()

    # Derive the constraints and the model's top
    with open(args.sdc) as stream:
        sdc_text = stream.read()
    clocks = port_clocks(sdc_text)
    if not clocks:
        raise SystemExit(f"compare-liberty: no port delays in {args.sdc}")
    sdc = os.path.join(args.work, "ports.sdc")
    delays = os.path.join(args.work, "port_delays.tcl")
    wrapper = os.path.join(args.work, "model_top.v")
    with open(sdc, "w") as stream:
        stream.write(model_sdc(sdc_text))
    with open(delays, "w") as stream:
        stream.write(port_delays(clocks))
    with open(wrapper, "w") as stream:
        stream.write(model_wrapper(module_ports(args.netlist)))

    # Time the block and the model side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        model_job = pool.submit(run_sta, sta, args.work, "model", [args.model], wrapper, MODEL_TOP, None, sdc, delays)
        if args.block_timing:
            block = read_figures(args.block_timing)
        else:
            block = run_sta(sta, args.work, "block", args.libs, args.netlist, "shorelark_ere", args.spef, sdc, delays)
        model = model_job.result()

    # Compare every figure of either side. A figure passes within the relative tolerance, or within the floor
    # where that is less (figures near zero), and never beyond the bound, because 2% of a 0.83 ns hold arc is
    # 17 ps, a third of the hold uncertainty.
    failures = []
    worst = {}
    worst_relative = None
    nearest = None
    for key in sorted(set(block) | set(model)):
        port, kind, edge = key
        if key not in model or key not in block:
            side = "model" if key not in model else "block"
            failures.append(f"{port} {kind} {edge}: missing in the {side}")
            continue
        difference = model[key] - block[key]
        limit = min(args.bound_ps / 1000.0, max(args.floor_ps / 1000.0, abs(block[key]) * args.tolerance_pct / 100.0))
        figure = (difference, port, kind, edge, block[key], model[key], limit)
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = figure
        relative = abs(difference) / max(abs(block[key]), 1e-9)
        if worst_relative is None or relative > worst_relative[0]:
            worst_relative = (relative, figure)
        if nearest is None or abs(difference) / limit > nearest[0]:
            nearest = (abs(difference) / limit, figure)
        if abs(difference) > limit:
            failures.append(f"{port} {kind} {edge}: block {block[key]:.4f} ns, model {model[key]:.4f} ns, "
                            f"off by {difference * 1000:+.1f} ps, limit {limit * 1000:.1f} ps")

    # Report the largest difference of each kind, the largest relative one and the one nearest its limit
    print(f"compare-liberty: {len(block)} figures of the block, {len(model)} of the model, tolerance "
          f"{args.tolerance_pct:g}% or {args.floor_ps:g} ps where that is less, at most {args.bound_ps:g} ps")
    print(f"{'kind':14} {'count':>6} {'worst port':32} {'edge':5} {'block ns':>9} {'model ns':>9} {'off ps':>7}")
    for kind in sorted(worst):
        difference, port, _, edge, block_value, model_value, _ = worst[kind]
        count = sum(1 for key in block if key[1] == kind)
        print(f"{kind:14} {count:6} {port:32} {edge:5} {block_value:9.4f} {model_value:9.4f} {difference * 1000:+7.1f}")
    for label, found in (("largest relative difference", worst_relative), ("nearest its limit", nearest)):
        if found is None:
            continue
        difference, port, kind, edge, block_value, model_value, limit = found[1]
        print(f"compare-liberty: {label}: {port} {kind} {edge}, block {block_value:.4f} ns, model {model_value:.4f} ns, "
              f"off by {difference * 1000:+.2f} ps ({100 * abs(difference) / max(abs(block_value), 1e-9):.1f}%), "
              f"{100 * abs(difference) / limit:.0f}% of its {limit * 1000:.1f} ps limit")
    for line in failures[:40]:
        print(f"compare-liberty: FAIL {line}")
    if len(failures) > 40:
        print(f"compare-liberty: {len(failures) - 40} more failures")
    if failures or not block:
        print(f"compare-liberty: FAIL {len(failures)} figures of {args.model} are off")
        return 1
    print(f"compare-liberty: PASS {args.model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
