#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import os
import re
import sys
import time

import numpy

REACH = 80.0
SHARE = 0.03
FUNCTIONS = {
    "NAND2": r"sg13g2_nand2_\d+$",
    "NOR2": r"sg13g2_nor2_\d+$",
    "AOI21": r"sg13g2_a21oi_\d+$",
    "OAI21": r"sg13g2_o21ai_\d+$",
    "MUX2": r"sg13g2_mux2_\d+$",
    "XOR2": r"sg13g2_xor2_\d+$",
    "INV": r"sg13g2_inv_\d+$",
    "BUF": r"sg13g2_buf_\d+$",
}
SCAN_FLOP = r"sg13g2_sdfrbpq_\d+$"
NOT_COUNTED = r"sg13g2_(fill|decap)"
TIE = r"sg13g2_tie(lo|hi)$"
REPEATER = r"sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$"
SPARE = re.compile(r"spare_(\d+)_(gate|flop)_\d+$")
CLOCKS = ("clk", "ring_clk")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def read_lef(paths):
    """Sizes and pin directions of the cells and macros, and the site height."""
    masters = {}
    site_height = None
    for path in paths:
        name = None
        pin = None
        site = False
        properties = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] != "END"
                elif properties:
                    continue
                elif words[0] == "SITE" and name is None:
                    site = True
                elif site and words[0] == "SIZE" and site_height is None:
                    site_height = float(words[3])
                elif words[0] == "END" and site and name is None:
                    site = False
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, site_height


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Rows, components and net connections. Wiring is skipped."""
    design = {"rows": [], "components": {}, "nets": {}}
    section = None
    statement = []
    wiring = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = []
                wiring = False
            if not wiring:
                if section == "NETS" and "+" in words:
                    words = words[:words.index("+")] + [";"] * (words[-1] == ";")
                    wiring = True
                statement += words
            if line.rstrip().endswith(";"):
                if section == "COMPONENTS":
                    add_component(design, statement)
                elif statement:
                    add_net(design, statement)
                statement = []
                wiring = False
    return design


def add_component(design, words):
    entry = {"master": words[2], "x": None, "y": None}
    for i, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            entry["x"] = int(words[i + 2])
            entry["y"] = int(words[i + 3])
    design["components"][unescape(words[1])] = entry


def add_net(design, words):
    connections = []
    i = 2
    while i + 3 < len(words) and words[i] == "(":
        connections.append((unescape(words[i + 1]), unescape(words[i + 2])))
        i += 4
    design["nets"][unescape(words[1])] = connections


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.faults += len(faults)
            print(f"FAIL  {name}")
            for fault in faults[:12]:
                print(f"        {fault}")
            if len(faults) > 12:
                print(f"        and {len(faults) - 12} more")
        else:
            print(f"PASS  {name}{'  ' + detail if detail else ''}")


class Netlist:
    """Pins of each instance and the driver of each net, from the DEF and the LEF directions."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins = {}
        self.driver = {}
        self.ports = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                    continue
                self.pins.setdefault(inst, {})[pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"].get(inst, {}).get("master", "")

    def direction(self, inst, pin):
        return self.masters.get(self.master(inst), {}).get("pins", {}).get(pin)

    def source(self, net, through):
        """The instance behind a net, through any depth of cells matching a pattern."""
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            inst, _pin = self.driver[net]
            if not re.match(through, self.master(inst)):
                return inst
            net = self.pins[inst].get("A")
        return None

    def clock_root(self, net):
        """The port that a clock pin's net comes from, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net is None:
                return None
            for port in self.ports.get(net, []):
                if port in CLOCKS:
                    return port
            if net not in self.driver:
                return None
            inst, _pin = self.driver[net]
            master = self.master(inst)
            if re.match(r"sg13g2_slgcp_", master):
                net = self.pins[inst].get("CLK")
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = self.pins[inst].get("A")
            else:
                return None
        return None

    def scan_loads(self, net):
        """Scan inputs and scan ports that a net reaches through buffers and inverters."""
        found = []
        frontier = [net]
        seen = {net}
        while frontier:
            net = frontier.pop()
            for port in self.ports.get(net, []):
                if port.startswith("scan_out"):
                    found.append(port)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN" or self.driver.get(net) == (inst, pin):
                    continue
                if pin == "SCD":
                    found.append(inst)
                elif pin == "A" and re.match(REPEATER, self.master(inst)):
                    output = self.pins[inst].get("Y" if "inv" in self.master(inst) else "X")
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append(output)
        return found

    def free(self, inst):
        """Whether every data input of a spare cell is held by a tie cell."""
        for pin, net in self.pins.get(inst, {}).items():
            if self.direction(inst, pin) != "INPUT" or pin in ("CLK", "SCD", "SCE", "RESET_B"):
                continue
            source = self.source(net, REPEATER)
            if source is None or not re.match(TIE, self.master(source)):
                return False
        return True


def spare_groups(design, netlist):
    """Free spare gates and flops by group, with each member's function."""
    groups = {}
    used = []
    for name, entry in design["components"].items():
        match = SPARE.match(name)
        if not match:
            continue
        if not netlist.free(name):
            used.append(name)
            continue
        group = groups.setdefault(int(match.group(1)), {"gates": [], "flops": [], "functions": set()})
        master = entry["master"]
        if re.match(SCAN_FLOP, master):
            group["flops"].append(name)
            continue
        for function, pattern in FUNCTIONS.items():
            if re.match(pattern, master):
                group["functions"].add(function)
        group["gates"].append(name)
    return groups, used


def check_share(design, groups, used, report):
    instances = sum(1 for entry in design["components"].values() if not re.match(NOT_COUNTED, entry["master"]))
    gates = sum(len(group["gates"]) for group in groups.values())
    flops = sum(len(group["flops"]) for group in groups.values())
    share = (gates + flops) / instances if instances else 0.0
    faults = []
    if share < SHARE:
        faults.append(f"{gates + flops} spare gates and flops are {100 * share:.2f}% of {instances} instances, "
                      f"under {100 * SHARE:.0f}%")
    detail = (f"{gates} gates and {flops} flops in {len(groups)} groups, {gates + flops} of {instances} "
              f"instances without fill and decap, {100 * share:.2f}%")
    if used:
        detail += f", {len(used)} more in use"
    report.check(f"spare share (at least {100 * SHARE:.0f}%)", faults, detail)
    return gates + flops, instances, share


def group_centres(design, masters, groups, report):
    """Centres of the groups that hold every planned function and two flops."""
    dbu = design["dbu"]
    centres = []
    short = []
    for index, group in sorted(groups.items()):
        missing = sorted(set(FUNCTIONS) - group["functions"])
        if missing or len(group["flops"]) < 2:
            short.append(f"spare_{index} lacks {' '.join(missing) or 'nothing'} and has {len(group['flops'])} flops")
            continue
        members = [design["components"][name] for name in group["gates"] + group["flops"]]
        if any(member["x"] is None for member in members):
            short.append(f"spare_{index} is not placed")
            continue
        sizes = [masters[member["master"]]["size"] for member in members]
        xs = [member["x"] / dbu + width / 2 for member, (width, _) in zip(members, sizes)]
        ys = [member["y"] / dbu + height / 2 for member, (_, height) in zip(members, sizes)]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    report.check("spare groups complete", short, f"{len(centres)} groups with every function and two flops")
    return numpy.array(centres) if centres else numpy.zeros((0, 2))


def check_reach(design, site_height, centres, report):
    """Distance from the centre of every site of every row to the nearest complete group."""
    dbu = design["dbu"]
    worst = 0.0
    worst_place = None
    far = 0
    sites = 0
    rows_far = 0
    for x0, y0, count, step in design["rows"]:
        y = y0 / dbu + site_height / 2
        xs = (x0 + (numpy.arange(count) + 0.5) * step) / dbu
        sites += count
        near = centres[numpy.abs(centres[:, 1] - y) <= REACH + 1.0] if len(centres) else centres
        if len(near) == 0:
            distance = numpy.full(count, numpy.inf)
        else:
            squares = (xs[:, None] - near[None, :, 0]) ** 2 + (y - near[None, :, 1]) ** 2
            distance = numpy.sqrt(numpy.min(squares, axis=1))
        beyond = int(numpy.count_nonzero(distance > REACH))
        far += beyond
        rows_far += beyond > 0
        index = int(numpy.argmax(distance))
        if distance[index] > worst:
            worst = float(distance[index])
            worst_place = (float(xs[index]), y)
    faults = []
    if far:
        faults.append(f"{far} sites in {rows_far} rows lie farther than {REACH:.0f} um from a spare group, the "
                      f"farthest {worst:.1f} um at ({worst_place[0]:.1f}, {worst_place[1]:.1f})")
    detail = f"{sites} sites in {len(design['rows'])} rows, farthest {worst:.1f} um"
    if worst_place:
        detail += f" at ({worst_place[0]:.1f}, {worst_place[1]:.1f})"
    report.check(f"spare reach (every site within {REACH:.0f} um)", faults, detail)
    return worst


def check_flops(groups, netlist, report):
    """Every free spare flop on a clock port's tree and on a scan chain."""
    faults = []
    clocks = {clock: 0 for clock in CLOCKS}
    for index, group in sorted(groups.items()):
        for flop in group["flops"]:
            pins = netlist.pins.get(flop, {})
            root = netlist.clock_root(pins.get("CLK"))
            if root is None:
                faults.append(f"{flop} is clocked by no clock port")
            else:
                clocks[root] += 1
            source = netlist.source(pins.get("SCD"), REPEATER)
            if source is None or re.match(TIE, netlist.master(source)):
                faults.append(f"{flop} has no scan input from the chain")
            if not netlist.scan_loads(pins.get("Q")):
                faults.append(f"{flop} drives no scan input or scan_out")
    if not clocks["ring_clk"]:
        faults.append("no spare flop is clocked by ring_clk")
    detail = ", ".join(f"{count} on {clock}" for clock, count in clocks.items())
    report.check("spare flops on clocks and chains", faults, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    started = time.time()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, name + ".lef") for name in SRAMS]
    masters, site_height = read_lef(lefs)

    # Read the layout
    print(f"check-spares: reading {args.def_file}", flush=True)
    if not os.path.isfile(args.def_file):
        print(f"check-spares: FAIL, no DEF at {args.def_file}")
        return 1
    design = read_def(args.def_file)
    netlist = Netlist(design, masters)
    print(f"check-spares: {len(design['components'])} components, {len(design['nets'])} nets, "
          f"{len(design['rows'])} rows ({time.time() - started:.0f} s)", flush=True)

    # Judge the spares
    report = Report()
    groups, used = spare_groups(design, netlist)
    if not groups:
        print("check-spares: FAIL, no spare cells found")
        return 1
    check_share(design, groups, used, report)
    centres = group_centres(design, masters, groups, report)
    check_reach(design, site_height, centres, report)
    check_flops(groups, netlist, report)
    if report.faults:
        print(f"check-spares: FAIL, {report.faults} faults ({time.time() - started:.0f} s)")
        return 1
    print(f"check-spares: PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
