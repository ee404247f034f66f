#!/usr/bin/env python3
"""Scan shift, reset and spare check test"""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
import check_spares  # noqa: E402
import scan_shift  # noqa: E402


def pin_pattern(instance, pin):
    """The text of an instance up to one pin's net, the net, and the closing parenthesis."""
    return r"((?<![\w$])\\?" + re.escape(instance) + r"\s+\((?:(?!\);).)*?\." + pin + r"\()([^()]*)(\))"


def set_pin(text, instance, pin, net):
    """Connect one pin of one instance to another net."""
    changed, count = re.subn(pin_pattern(instance, pin), lambda match: match.group(1) + net + match.group(3), text,
                             count=1, flags=re.S)
    assert count == 1, f"no pin {pin} on {instance}"
    return changed


def pin_net(text, instance, pin):
    return re.search(pin_pattern(instance, pin), text, re.S).group(2)


def spare_flop(chain):
    """A spare flop from the middle of a chain."""
    spares = [flop for flop in chain if flop.startswith("spare_")]
    return spares[len(spares) // 2]


def scan_cases(text, chains):
    """Wrong netlists: a swap between chains of both clocks, a broken chain, and a flop that never shifts."""
    clk_flop = spare_flop(chains[0])
    ring_flop = spare_flop(chains[7])
    swapped = set_pin(text, clk_flop, "SCD", pin_net(text, ring_flop, "SCD"))
    swapped = set_pin(swapped, ring_flop, "SCD", pin_net(text, clk_flop, "SCD"))
    broken = set_pin(text, spare_flop(chains[3]), "SCD", "1'b0")
    held = set_pin(text, spare_flop(chains[5]), "SCE", "1'b0")
    return [
        ("netlist as given", text, None),
        (f"links of chains 0 and 7 swapped at {clk_flop} and {ring_flop}", swapped,
         r"chain [07] .*(forks|wrong|unknown)"),
        (f"chain 3 broken at {spare_flop(chains[3])}", broken, r"chain 3 .*(forks|wrong)"),
        (f"scan enable of {spare_flop(chains[5])} in chain 5 tied low", held, r"chain 5: \d+ of \d+ bits wrong"),
    ]


def spare_cases(text, design):
    """Wrong layouts: one spare group removed, every second group removed, and a spare flop off its chain."""
    dbu = design["dbu"]
    x0, y0, count, step = design["rows"][0]
    target = ((x0 + count * step) / dbu / 2, y0 / dbu + 200.0)
    nearest = None
    for name, entry in design["components"].items():
        match = re.match(r"spare_(\d+)_gate_0$", name)
        if match:
            distance = math.hypot(entry["x"] / dbu - target[0], entry["y"] / dbu - target[1])
            if nearest is None or distance < nearest[0]:
                nearest = (distance, int(match.group(1)))
    group = nearest[1]
    one_removed = re.sub(rf"\n\s*- spare_{group}_\S+ \S+ [^;]*;", "", text)
    half_removed = re.sub(r"\n\s*- spare_\d*[13579]_\S+ sg13g2_\S+ [^;]*;", "", text)
    flop = f"spare_{group + 1}_flop_0"
    off_chain, count = re.subn(rf" \( {flop} SCD \)", "", text, count=1)
    assert count == 1, f"no scan input of {flop} in the nets"
    return [
        ("DEF as given", text, None),
        (f"spare group {group} removed", one_removed, {"spare reach (every site within 80 um)"}),
        ("every second spare group removed", half_removed,
         {"spare share (at least 3%)", "spare reach (every site within 80 um)", "spare flops on clocks and chains"}),
        (f"scan input of {flop} left open", off_chain, {"spare flops on clocks and chains"}),
    ]


def run(command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan-simulator", required=True)
    parser.add_argument("--reset-simulator", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = 0

    def judge(good, title, code, output):
        nonlocal failures
        failures += not good
        print(f"{'ok  ' if good else 'BAD '} {title}: exit {code}", flush=True)
        if not good:
            print("\n".join("       " + line for line in output.splitlines()[-15:]))

    # Scan shift on wrong netlists
    print(f"layout-checks-test: scan shift cases from {args.netlist}", flush=True)
    with open(args.netlist) as stream:
        text = stream.read()
    models = scan_shift.cell_models()
    outputs = {}
    for model in models:
        outputs.update(scan_shift.output_pins(model))
    chains = scan_shift.Chains(scan_shift.read_netlist(args.netlist), outputs)
    traced = [chains.trace(chain)[0] for chain in range(scan_shift.CHAINS)]
    for index, (title, netlist, expected) in enumerate(scan_cases(text, traced)):
        folder = os.path.join(args.work, f"scan{index}")
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "netlist.v")
        with open(path, "w") as stream:
            stream.write(netlist)
        code, output = run([sys.executable, os.path.join(SCRIPTS, "scan_shift.py"), "--netlist", path,
                            "--work", folder, "--simulator", args.scan_simulator])
        if expected is None:
            judge(code == 0, f"scan-shift, {title}", code, output)
        else:
            judge(code == 1 and re.search(expected, output) is not None, f"scan-shift, {title}", code, output)

    # Reset run on RTL whose contexts are never initialized, and on a netlist whose ring node state is never reset.
    # The RTL run cannot see the second fault, as an unknown condition in RTL takes the else branch.
    print("layout-checks-test: reset cases", flush=True)
    fault = os.path.join(args.work, "reset_rtl_fault")
    shutil.rmtree(fault, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(fault, "rtl"))
    context = os.path.join(fault, "rtl", "ere_context.sv")
    with open(context) as stream:
        source = stream.read()
    source, count = re.subn(r"init_done <= init_count == 8'd255;", "init_done <= 1'b1;", source)
    assert count == 1, "no end of context initialization found"
    with open(context, "w") as stream:
        stream.write(source)
    netlist = text
    state = [inst for inst, (cell, pins) in chains.instances.items()
             if re.match(r"u_ring_node\.state\[\d\]", inst) and "RESET_B" in pins]
    assert state, "no ring node state register found"
    for flop in state:
        netlist = set_pin(netlist, flop, "RESET_B", "1'b1")
    unreset = os.path.join(args.work, "reset_netlist_fault.v")
    with open(unreset, "w") as stream:
        stream.write(netlist)
    reset_cases = [
        ("RTL as written", ["--sources", ROOT], None),
        ("RTL with context initialization cut to one cycle", ["--sources", fault],
         r"p[01]_dma_rx_class, verdict or rx_id is unknown"),
        ("netlist as given", ["--netlist", args.netlist], None),
        ("netlist with the ring node state out of reset", ["--netlist", unreset], r"ring_out_valid is unknown"),
    ]
    for index, (title, design, expected) in enumerate(reset_cases):
        code, output = run([sys.executable, os.path.join(SCRIPTS, "reset_x.py")] + design
                           + ["--work", os.path.join(args.work, f"reset{index}"), "--simulator", args.reset_simulator])
        if expected is None:
            judge(code == 0, f"reset-x, {title}", code, output)
        else:
            judge(code == 1 and re.search(expected, output) is not None, f"reset-x, {title}", code, output)

    # Spare check on wrong layouts, each judged by what it adds to the failures of the layout as given
    print(f"layout-checks-test: spare cases from {args.def_file}", flush=True)
    with open(args.def_file) as stream:
        text = stream.read()
    design = check_spares.read_def(args.def_file)
    baseline = set()
    for index, (title, layout, expected) in enumerate(spare_cases(text, design)):
        path = os.path.join(args.work, f"spares{index}.def")
        with open(path, "w") as stream:
            stream.write(layout)
        code, output = run([sys.executable, os.path.join(SCRIPTS, "check_spares.py"), "--def", path])
        failed = {line[6:].strip() for line in output.splitlines() if line.startswith("FAIL  ")}
        if expected is None:
            baseline = failed
            judge(code in (0, 1) and "Traceback" not in output, f"check-spares, {title}, failed "
                  f"{sorted(failed) or 'nothing'}", code, output)
        else:
            added = failed - baseline
            judge(code == 1 and added == expected, f"check-spares, {title}, newly failed {sorted(added)}", code, output)

    print(f"layout-checks-test: {'FAIL' if failures else 'PASS'}, {failures} cases judged wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
