#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
MARGIN = 256
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bdh][\dA-Fa-fxzXZ_]+|//[^\n]*|/\*.*?\*/|\S", re.S)


def cell_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    srams = os.path.join(kit, "sg13g2_sram", "verilog")
    return ([os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
             os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
            + [os.path.join(srams, name + ".v") for name in SRAMS])


def output_pins(path):
    """Output pins of each cell model in the kit's Verilog."""
    outputs = {}
    module = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if module and match:
                outputs[module] |= {name.strip() for name in match.group(1).split(",")}
    return outputs


def read_netlist(path):
    """Instances of a flat netlist, as cell and pin-to-net map."""
    with open(path) as stream:
        text = stream.read()
    instances = {}
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token != ";":
            statement.append(token)
            continue
        if len(statement) > 3 and statement[0] not in ("module", "input", "output", "inout", "wire", "assign") \
                and statement[2] == "(":
            pins = {}
            i = 3
            while i + 3 < len(statement) and statement[i] == ".":
                pin = statement[i + 1]
                if statement[i + 3] == ")":
                    i += 4
                else:
                    pins[pin] = name(statement[i + 3])
                    i += 5
                if i < len(statement) and statement[i] == ",":
                    i += 1
            instances[name(statement[1])] = (statement[0], pins)
        statement = []
    return instances


def name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Chains:
    """Scan chains traced by their connections, from scan_in through the SCD pins to scan_out."""

    def __init__(self, instances, outputs):
        self.instances = instances
        self.loads = {}
        for inst, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in outputs.get(cell, ()):
                    self.loads.setdefault(net, []).append((inst, pin))
        self.flops = sorted(inst for inst, (cell, pins) in instances.items() if "SCD" in pins)

    def next_links(self, net):
        """SCD pins and scan_out ports that a net reaches through repair buffers and inverters, each with
        whether it arrives inverted."""
        found = []
        frontier = [(net, False)]
        seen = {net}
        while frontier:
            net, inverted = frontier.pop()
            if net.startswith("scan_out["):
                found.append((net, inverted))
            for inst, pin in self.loads.get(net, []):
                cell, pins = self.instances[inst]
                if pin == "SCD":
                    found.append((inst, inverted))
                    continue
                if pin != "A" or not (BUFFER.match(cell) or INVERTER.match(cell)):
                    continue
                output = "Y" if INVERTER.match(cell) else "X"
                if pins.get(output) and pins[output] not in seen:
                    seen.add(pins[output])
                    frontier.append((pins[output], inverted ^ (output == "Y")))
        return found

    def trace(self, chain):
        flops = []
        on_chain = set()
        net = f"scan_in[{chain}]"
        while True:
            links = self.next_links(net)
            ends = [link for link in links if link[0].startswith("scan_out[")]
            shifts = [link for link in links if not link[0].startswith("scan_out[")]
            if any(inverted for _, inverted in links):
                return flops, f"is inverted after net {net}"
            if [end for end, _ in ends] == [f"scan_out[{chain}]"] and not shifts:
                return flops, None
            if len(shifts) != 1 or ends:
                reached = " ".join(link for link, _ in links) or "nothing"
                return flops, f"forks or stops at net {net}, which reaches {reached}"
            flop = shifts[0][0]
            if flop in on_chain:
                return flops, f"loops back to {flop}"
            flops.append(flop)
            on_chain.add(flop)
            net = self.instances[flop][1].get("Q")
            if net is None:
                return flops, f"stops at {flop}, whose Q is open"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list and plusargs")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    faults = []

    # Trace the chains in the netlist
    print(f"scan-shift: reading {args.netlist}", flush=True)
    if not os.path.isfile(args.netlist):
        print(f"scan-shift: FAIL, no netlist at {args.netlist}")
        return 1
    models = cell_models()
    outputs = {}
    for model in models:
        outputs.update(output_pins(model))
    instances = read_netlist(args.netlist)
    chains = Chains(instances, outputs)
    print(f"scan-shift: {len(instances)} instances, {len(chains.flops)} scan flops ({time.time() - started:.0f} s)",
          flush=True)
    traced = []
    for chain in range(CHAINS):
        flops, fault = chains.trace(chain)
        if fault:
            faults.append(f"chain {chain} {fault} after {len(flops)} flops")
            print(f"  {faults[-1]}", flush=True)
            traced.append(None)
        else:
            traced.append(len(flops))
    counted = sum(length for length in traced if length is not None)
    if None not in traced and counted != len(chains.flops):
        faults.append(f"the chains hold {counted} flops, the netlist {len(chains.flops)}")

    # Shift a pseudo-random sequence through every chain, long enough for every flop where a chain is broken
    bounds = [len(chains.flops) if length is None else length for length in traced]
    clk_cycles = max(bounds[:7]) + MARGIN
    ring_cycles = bounds[7] + MARGIN
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        for path in models + [os.path.abspath(args.netlist), os.path.join(ROOT, "tb", "gate", "ere_scan_shift_tb.sv")]:
            stream.write(path + "\n")
    command = shlex.split(args.simulator) + [file_list, f"+clk_cycles={clk_cycles}", f"+ring_cycles={ring_cycles}"]
    log_path = os.path.join(args.work, "simulation.log")
    print(f"scan-shift: simulating {clk_cycles} clk and {ring_cycles} ring_clk shift cycles, log in {log_path}",
          flush=True)
    if not shlex.split(args.simulator):
        print("scan-shift: FAIL, no simulator command given")
        return 1
    simulated = time.time()
    shifted = {}
    checked = {}
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            match = re.match(r"SCAN chain (\d+) length (\d+) checked (\d+)", line)
            if match:
                shifted[int(match.group(1))] = int(match.group(2))
                checked[int(match.group(1))] = int(match.group(3))
            elif line.startswith(("scan shift:", "ERROR", "SCAN SHIFT")):
                print("  " + line.rstrip(), flush=True)
        code = process.wait()
    if code != 0:
        faults.append(f"the simulation ended with exit {code}")
    if "SCAN SHIFT PASS" not in lines:
        faults.append("the simulation did not pass")
    print(f"scan-shift: simulation took {time.time() - simulated:.0f} s", flush=True)

    # Compare each shifted length with the traced chain
    print("chain  clock     traced  shifted  bits checked")
    for chain in range(CHAINS):
        length = shifted.get(chain)
        print(f"{chain:5d}  {CHAIN_CLOCKS[chain]:8s}  {'-' if traced[chain] is None else traced[chain]:>6}  "
              f"{'-' if length is None else length:>7}  {checked.get(chain, '-'):>12}")
        if length is not None and traced[chain] is not None and length != traced[chain]:
            faults.append(f"chain {chain} shifts in {length} cycles, but holds {traced[chain]} flops")
        if length is None:
            faults.append(f"chain {chain} did not shift")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"scan-shift: FAIL, {len(faults)} faults ({time.time() - started:.0f} s)")
        return 1
    print(f"scan-shift: PASS, {CHAINS} chains, {counted} flops ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
