#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import outline  # noqa: E402

WINDOW = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CONTEXT = "RM_IHPSG13_1P_256x64_c2_bm_bist"
HALO = 10.0
TARGET_UTILIZATION = 0.52
ASPECT = 1.6
WINDOW_CHANNEL = 100.0
CONTEXT_CHANNEL = 200.0
PAIR_GAP = 2 * HALO
LANE = 105 * 0.48
ROW_HEIGHT = 3.78
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopMetal2"]
STREAM = ["valid", "ready", "sof", "eof", "empty", "err"]
GROUPS = [
    ("link_rx", STREAM + ["data"]),
    ("dma_rx", STREAM + ["class", "verdict", "rx_id", "data"]),
    ("refetch", ["valid", "ready", "rx_id", "iu", "offset", "tag"]),
    ("dma_tx", STREAM + ["retx", "tag", "data"]),
    ("link_tx", STREAM + ["data"]),
]
WEST = ["rst_n", "ring_rst_n", "ring_clk", "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data",
        "scan_mode", "scan_en", "scan_in", "scan_out"]
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
CAPTURE_REACH = 100.0
# One and a half times the largest move of release 1.1's base (204 um, a tree buffer taken off the macro
# column), rounded down. The 346 um move of the trial placements fails it.
DISPLACEMENT_BOUND = 300.0
UNLEGALIZED_DEF = "3_4_place_resized.def"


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


def read_lef(paths):
    """Sizes and pin directions of every cell and macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "RECT" and pin not in masters[name].setdefault("rects", {}):
                    masters[name]["rects"][pin] = [float(value) for value in words[1:5]]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    # Rows give the core
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        x = int(x) / dbu
        y = int(y) / dbu
        rows.append((x, y, x + int(count_x) * int(step_x) / dbu, y + ROW_HEIGHT))
    design["rows"] = rows

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                entry["status"] = word
                if word != "UNPLACED":
                    entry["x"] = int(words[i + 2]) / dbu
                    entry["y"] = int(words[i + 3]) / dbu
                    entry["orient"] = words[i + 5]
            elif word == "HALO":
                entry["halo"] = [int(value) / dbu for value in words[i + 1:i + 5]]
        components[unescape(name)] = entry
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        entry = {"layer": None, "x": None, "y": None, "use": "SIGNAL"}
        for i, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED"):
                entry["x"] = int(words[i + 2]) / dbu
                entry["y"] = int(words[i + 3]) / dbu
            elif word == "USE":
                entry["use"] = words[i + 1]
        pins[unescape(words[1])] = entry
    design["pins"] = pins

    nets = {}
    wired_layers = set()
    for words in statements(text, "NETS"):
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((unescape(words[i + 1]), unescape(words[i + 2])))
            i += 4
        nets[unescape(words[1])] = connections
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                wired_layers.add(words[j + 1])
    design["nets"] = nets
    design["wired_layers"] = wired_layers

    special_layers = set()
    for words in statements(text, "SPECIALNETS"):
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and j + 1 < len(words):
                special_layers.add(words[j + 1])
    design["special_layers"] = special_layers
    return design


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def expected_pins(names):
    """South pins of each port and west pins, in the port block's order."""
    def bits(signal):
        found = []
        for name in names:
            if name == signal:
                found.append((0, name))
            else:
                match = re.fullmatch(re.escape(signal) + r"\[(\d+)\]", name)
                if match:
                    found.append((int(match.group(1)), name))
        return [name for _, name in sorted(found)]

    south = {}
    for port in (0, 1):
        order = []
        for group, signals in GROUPS:
            for signal in signals:
                order += bits(f"p{port}_{group}_{signal}")
        south[port] = order
    west = []
    for signal in WEST:
        west += bits(signal)
    return south, west


def macro_box(entry, masters):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def check_outline(design, settings, report):
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    faults = []
    die_planned, core_planned, macro_area = outline.outline()
    if any(abs(a - b) > 0.01 for a, b in zip(die, die_planned)):
        faults.append(f"die {die} is not the planned {list(die_planned)}")
    width = core_planned[2] - core_planned[0]
    height = core_planned[3] - core_planned[1]
    if abs(width / height - ASPECT) > 0.02:
        faults.append(f"core aspect {width / height:.3f}, planned {ASPECT}")
    planned = outline.PLANNED_CELL_AREA / (width * height - macro_area)
    if abs(planned - TARGET_UTILIZATION) > 0.01:
        faults.append(f"outline gives {100 * planned:.1f}% for the planned cells, target {100 * TARGET_UTILIZATION:.0f}%")
    report.check("outline", faults, f"die {die[2]:.2f} x {die[3]:.2f} um, core aspect {width / height:.3f}")
    return core


def check_utilization(design, masters, core, report):
    cell_area = 0.0
    macro_area = 0.0
    for entry in design["components"].values():
        master = entry["master"]
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, height = masters[master]["size"]
        if master in (WINDOW, CONTEXT):
            macro_area += width * height
        else:
            cell_area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = cell_area / free
    faults = []
    if utilization > TARGET_UTILIZATION + 0.005:
        faults.append(f"placed cells fill {100 * utilization:.1f}% of the free core, over the final {100 * TARGET_UTILIZATION:.0f}%")
    report.check("utilization", faults, f"{cell_area:.0f} um2 of cells, {100 * utilization:.1f}% of the free core")


def check_macros(design, masters, core, report):
    die = design["die"]
    half = (die[2] - die[0]) / 2
    found = {}
    faults = []
    for name, entry in design["components"].items():
        if entry["master"] not in (WINDOW, CONTEXT):
            continue
        match = re.match(r"u_port([01])\.(?:u_tx_sequencer\.u_window\.u_sram_(upper|lower)|u_context\.u_sram_(high|low))(\.|$)", name)
        if not match:
            faults.append(f"{name} is not one of the planned macros")
            continue
        port = int(match.group(1))
        part = match.group(2) or match.group(3)
        master = WINDOW if part in ("upper", "lower") else CONTEXT
        if entry["master"] != master:
            faults.append(f"{name} is a {entry['master']}, planned {master}")
        found[(port, part)] = (name, entry)
    for port in (0, 1):
        for part in ("upper", "lower", "high", "low"):
            if (port, part) not in found:
                faults.append(f"no macro for port {port}, {part}")
    report.check("macros found", faults, f"{len(found)} macros")
    if len(found) != 8:
        return []

    faults = []
    boxes = []
    for (port, part), (name, entry) in sorted(found.items()):
        planned = "N" if part in ("upper", "high") else "FS"
        if entry["orient"] != planned:
            faults.append(f"{name} is {entry['orient']}, planned {planned} (pins toward its channel)")
        if entry["status"] != "FIXED":
            faults.append(f"{name} is {entry['status']}, not FIXED")
    report.check("macro orientation", faults)

    faults = []
    for port in (0, 1):
        column_x = core[0] + port * half + LANE
        stack = [macro_box(found[(port, part)][1], masters) for part in ("upper", "lower", "high", "low")]
        for part, box in zip(("upper", "lower", "high", "low"), stack):
            if abs(box[0] - column_x) > 0.01:
                faults.append(f"port {port} {part} starts at x {box[0]:.2f}, the column at {column_x:.2f}")
            boxes.append(box)
        if core[3] - stack[0][3] > ROW_HEIGHT + 0.01 or stack[0][3] > core[3]:
            faults.append(f"port {port} window macros end at {stack[0][3]:.2f}, not at the north edge {core[3]:.2f}")
        gaps = [stack[0][1] - stack[1][3], stack[1][1] - stack[2][3], stack[2][1] - stack[3][3]]
        for gap, planned, what in zip(gaps, (WINDOW_CHANNEL, PAIR_GAP, CONTEXT_CHANNEL), ("window channel", "gap between the pairs", "context channel")):
            if abs(gap - planned) > ROW_HEIGHT:
                faults.append(f"port {port} {what} is {gap:.2f} um, planned {planned:.0f}")
    report.check("macro columns", faults, f"columns at x {core[0] + LANE:.2f} and {core[0] + half + LANE:.2f}")
    return boxes


def check_keepouts(design, masters, boxes, report):
    faults = []
    for name, entry in design["components"].items():
        if entry["master"] in (WINDOW, CONTEXT):
            halo = entry["halo"]
            if not halo or min(halo) < HALO - 0.001:
                faults.append(f"{name} has halo {halo}, planned {HALO} um on every side")
    cells = 0
    for name, entry in design["components"].items():
        if entry["master"] in (WINDOW, CONTEXT) or entry["status"] not in ("PLACED", "FIXED"):
            continue
        width, height = masters[entry["master"]]["size"]
        x1, y1, x2, y2 = entry["x"], entry["y"], entry["x"] + width, entry["y"] + height
        cells += 1
        for box in boxes:
            if x1 < box[2] + HALO and x2 > box[0] - HALO and y1 < box[3] + HALO and y2 > box[1] - HALO:
                faults.append(f"{name} at ({x1:.2f}, {y1:.2f}) lies in a macro halo")
    for row in design["rows"]:
        for box in boxes:
            if row[0] < box[2] + HALO - 0.001 and row[2] > box[0] - HALO + 0.001 and row[1] < box[3] + HALO - 0.001 and row[3] > box[1] - HALO + 0.001:
                faults.append(f"a row at y {row[1]:.2f} runs into a macro halo")
    report.check("keep-outs", faults, f"{cells} cells clear of the halos")


def check_pins(design, report):
    die = design["die"]
    half = (die[2] - die[0]) / 2
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    south, west = expected_pins(list(pins))
    faults = []
    for name, pin in pins.items():
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
    listed = set(south[0]) | set(south[1]) | set(west) | {"clk"}
    for name in sorted(set(pins) - listed):
        faults.append(f"{name} has no place in the pin order")
    report.check("pins placed", faults, f"{len(pins)} signal pins")
    if faults:
        return

    faults = []
    for name in south[0] + south[1] + ["clk"]:
        pin = pins[name]
        if pin["layer"] != "Metal2" or pin["y"] > 1.0:
            faults.append(f"{name} is on {pin['layer']} at y {pin['y']:.2f}, not on the south edge in Metal2")
    for name in west:
        pin = pins[name]
        if pin["layer"] != "Metal3" or pin["x"] > 1.0:
            faults.append(f"{name} is on {pin['layer']} at x {pin['x']:.2f}, not on the west edge in Metal3")
    report.check("pin sides", faults)

    faults = []
    south_order = south[0] + ["clk"] + south[1]
    xs = [pins[name]["x"] for name in south_order]
    for a, b, x_a, x_b in zip(south_order, south_order[1:], xs, xs[1:]):
        if x_b <= x_a:
            faults.append(f"{b} at x {x_b:.2f} is not east of {a} at x {x_a:.2f}")
    for first, second in zip(south[0], south[1]):
        if abs(pins[second]["x"] - pins[first]["x"] - half) > 0.005:
            faults.append(f"{second} is {pins[second]['x'] - pins[first]['x']:.3f} um east of {first}, not half the die ({half:.3f})")
    ys = [pins[name]["y"] for name in west]
    for a, b, y_a, y_b in zip(west, west[1:], ys, ys[1:]):
        if y_b <= y_a:
            faults.append(f"{b} at y {y_b:.2f} is not north of {a} at y {y_a:.2f}")
    report.check("pin order", faults, f"{len(south[0])} pins a port on the south edge, {len(west)} on the west")


def clock_of(design, masters, net, drivers, depth=0):
    """Follow a clock net back through gates and buffers to its port."""
    if depth > 32:
        return None
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            return pin
    driver = drivers.get(net)
    if not driver:
        return None
    inst = driver
    pins = design["instance_pins"].get(inst, {})
    for clock_pin in ("CLK", "A"):
        if clock_pin in pins:
            return clock_of(design, masters, pins[clock_pin], drivers, depth + 1)
    return None


def check_chains(design, masters, report):
    instance_pins = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            instance_pins.setdefault(inst, {})[pin] = net
            master = design["components"].get(inst, {}).get("master")
            if master and masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = inst
    design["instance_pins"] = instance_pins
    scan_flops = {name for name, entry in design["components"].items() if entry["master"].startswith("sg13g2_sdfrbpq")}
    plain_flops = [name for name, entry in design["components"].items() if re.match(r"sg13g2_df", entry["master"])]

    faults = [f"{name} is no scan flop" for name in plain_flops]
    seen = set()
    lengths = []
    for chain in range(8):
        net = design_pin_net(design, f"scan_in[{chain}]")
        flops = []
        ended = False
        steps = 0
        while net is not None and steps < len(scan_flops) + 16:
            steps += 1
            shift, ends = scan_loads(design, net, drivers, chain)
            if ends and not shift:
                ended = True
                if any(ends):
                    faults.append(f"chain {chain} reaches scan_out[{chain}] inverted")
                break
            if len(shift) != 1 or ends:
                faults.append(f"chain {chain} forks or stops at net {net} ({len(shift)} scan inputs)")
                break
            flop, inverted = shift[0]
            if inverted:
                faults.append(f"chain {chain} reaches {flop} inverted")
            flops.append(flop)
            net = instance_pins[flop].get("Q")
        if not ended:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        clocks = {clock_of(design, masters, instance_pins[flop].get("CLK"), drivers) for flop in flops}
        if clocks != {CHAIN_CLOCKS[chain]}:
            faults.append(f"chain {chain} holds flops of {sorted(str(c) for c in clocks)}, planned {CHAIN_CLOCKS[chain]} only")
        if flops and "sync_stage1" in flops[-1]:
            faults.append(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")
        for flop in flops:
            if flop in seen:
                faults.append(f"{flop} is on two chains")
            seen.add(flop)
        lengths.append(len(flops))
    for flop in sorted(scan_flops - seen)[:20]:
        faults.append(f"{flop} is on no chain")
    report.check("scan chains", faults, "lengths " + " ".join(str(n) for n in lengths))


def scan_loads(design, net, drivers, chain):
    """Scan inputs and the chain's scan_out behind a net, through any depth of repair buffers and inverters."""
    shift = []
    ends = []
    frontier = [(net, False)]
    seen = {net}
    while frontier:
        net, inverted = frontier.pop()
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin == f"scan_out[{chain}]":
                    ends.append(inverted)
                continue
            if drivers.get(net) == inst:
                continue
            master = design["components"][inst]["master"]
            if pin == "SCD":
                shift.append((inst, inverted))
            elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate\w*)_", master):
                output = "Y" if master.startswith("sg13g2_inv") else "X"
                next_net = design["instance_pins"][inst].get(output)
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    frontier.append((next_net, inverted ^ (output == "Y")))
    return shift, ends


def design_pin_net(design, name):
    for net, connections in design["nets"].items():
        if ("PIN", name) in connections:
            return net
    return None


def macro_pin_point(entry, masters, pin):
    """Centre of a macro pin, for the orientations that the floorplan uses."""
    width, height = masters[entry["master"]]["size"]
    x1, y1, x2, y2 = masters[entry["master"]]["rects"][pin]
    x = (x1 + x2) / 2
    y = (y1 + y2) / 2
    if entry["orient"] == "FS":
        y = height - y
    return entry["x"] + x, entry["y"] + y


def check_capture(design, masters, report):
    faults = []
    distances = []
    for name, entry in design["components"].items():
        if entry["master"] not in (WINDOW, CONTEXT):
            continue
        for pin, net in design["instance_pins"].get(name, {}).items():
            if not pin.startswith("A_DOUT["):
                continue
            px, py = macro_pin_point(entry, masters, pin)
            flops = capture_flops(design, net)
            if not flops:
                faults.append(f"{name}/{pin} reaches no register through buffers")
                continue
            for flop in flops:
                flop_entry = design["components"][flop]
                width, height = masters[flop_entry["master"]]["size"]
                distance = abs(flop_entry["x"] + width / 2 - px) + abs(flop_entry["y"] + height / 2 - py)
                distances.append(distance)
                if distance > CAPTURE_REACH:
                    faults.append(f"{flop} lies {distance:.0f} um from {name}/{pin}")
    detail = f"{len(distances)} registers, farthest {max(distances):.0f} um from its pin" if distances else ""
    if not distances:
        faults.append("no capture register found")
    report.check("capture registers", faults, detail)


def capture_flops(design, net):
    """Registers whose data input a net reaches, through any depth of buffers."""
    flops = []
    frontier = [net]
    seen = {net}
    while frontier:
        net = frontier.pop()
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            if pin == "D" and master.startswith("sg13g2_sdfrbpq"):
                flops.append(inst)
            elif pin == "A" and re.match(r"sg13g2_buf_", master):
                next_net = design["instance_pins"][inst].get("X")
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    frontier.append(next_net)
    return flops


def read_places(path):
    """Master and origin of every component of a DEF, with the statements that give no place."""
    with open(path) as stream:
        text = stream.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    unread = []
    for words in statements(text, "COMPONENTS"):
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED" if "PLACED" in words else "FIXED")
            places[unescape(words[1])] = (words[2], int(words[at + 2]) / dbu, int(words[at + 3]) / dbu)
        else:
            unread.append(" ".join(words))
    return places, unread


def check_displacement(design, path, report):
    """Compare each instance of the legal placement with its place before legalization."""
    if not os.path.isfile(path):
        report.check("legalization displacement", [f"no unlegalized placement at {path}"])
        return
    unlegalized, unread = read_places(path)
    faults = [f"{line} has no place" for line in unread]
    moves = []
    for name, entry in design["components"].items():
        if name not in unlegalized:
            faults.append(f"{name} is not in the unlegalized placement")
            continue
        master, x, y = unlegalized[name]
        if master != entry["master"]:
            faults.append(f"{name} is a {entry['master']}, a {master} before legalization")
        moves.append((abs(entry["x"] - x) + abs(entry["y"] - y), name, master, x, y, entry["x"], entry["y"]))
    for name in sorted(set(unlegalized) - set(design["components"])):
        faults.append(f"{name} of the unlegalized placement is gone")
    if not moves:
        faults.append(f"no instance of {path} found in the layout")
        report.check("legalization displacement", faults)
        return
    moves.sort(reverse=True)
    for moved, name, master, *_ in moves:
        if moved <= DISPLACEMENT_BOUND:
            break
        faults.append(f"{name} ({master}) moved {moved:.1f} um, over {DISPLACEMENT_BOUND:.0f} um")
    moved, name, master, x, y, legal_x, legal_y = moves[0]
    report.check("legalization displacement", faults,
                 f"largest {moved:.1f} um, {name} ({master}) from ({x:.2f}, {y:.2f}) to ({legal_x:.2f}, {legal_y:.2f})")


def check_layers(design, settings, project, report):
    faults = []
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low not in ("Metal1", "Metal2"):
        faults.append(f"MIN_ROUTING_LAYER is {low}")
    if high != "Metal5":
        faults.append(f"MAX_ROUTING_LAYER is {high}, planned Metal5")
    for layer in sorted(design["wired_layers"] - set(SIGNAL_LAYERS)):
        faults.append(f"signal wires on {layer}")
    for layer in sorted(design["special_layers"] & set(CHIP_LAYERS)):
        faults.append(f"supply wires on {layer}, which belongs to the chip")
    with open(os.path.join(project, "flow", "pdn.tcl")) as stream:
        if "TopMetal2" in stream.read():
            faults.append("the grid script names TopMetal2, which belongs to the chip")
    if settings.get("MACRO_PLACE_HALO", "").split() != ["10", "10"]:
        faults.append(f"MACRO_PLACE_HALO is '{settings.get('MACRO_PLACE_HALO')}', planned 10 10")
    report.check("routing layers", faults, f"signals {low} to {high}, grid on {' '.join(sorted(design['special_layers']))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--unlegalized", help="DEF of the placement before legalization, by default "
                        f"{UNLEGALIZED_DEF} beside a placed DEF named 3_place.def")
    args = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(sram, WINDOW + ".lef"), os.path.join(sram, CONTEXT + ".lef")])

    print(f"check-floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    report = Report()
    core = check_outline(design, settings, report)
    check_utilization(design, masters, core, report)
    boxes = check_macros(design, masters, core, report)
    check_keepouts(design, masters, boxes, report)
    check_pins(design, report)
    check_chains(design, masters, report)
    check_capture(design, masters, report)
    check_layers(design, settings, project, report)

    # Measure legalization on the placed DEF only, since later steps move and resize cells again
    unlegalized = args.unlegalized
    if unlegalized is None and os.path.basename(args.def_file) == "3_place.def":
        unlegalized = os.path.join(os.path.dirname(args.def_file), UNLEGALIZED_DEF)
    if unlegalized:
        check_displacement(design, unlegalized, report)
    else:
        print("NOTE  legalization displacement is measured on the placed DEF (3_place.def), not on this one")
    if report.faults:
        print(f"check-floorplan: FAIL, {report.faults} faults")
        return 1
    print("check-floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
