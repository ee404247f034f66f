#!/usr/bin/env python3
"""Cell area record"""

import argparse
import collections
import math
import re
import sys

# Stage and reason of each added cell, by the prefix that the adding step gives its instance
ORIGINS = [
    (r"spare_\d+_", "spare", "spare cells"),
    (r"(spare_)?tree_\d+_", "planned tree", "planned buffer trees"),
    (r"load_slew\d", "slew", "design repair of slew and capacitance"),
    (r"max_cap\d", "capacitance", "design repair of capacitance"),
    (r"fanout\d", "fanout", "design repair of fanout"),
    (r"wire\d", "wire", "design repair of long wires"),
    (r"(rebuffer|split)\d", "setup buffering", "setup repair, buffering"),
    (r"remap\d", "setup remapping", "setup repair, logic rebuilt"),
    (r"clone\d", "setup cloning", "setup repair, gates cloned"),
    (r"hold\d", "hold", "hold repair"),
    (r"input\d", "input port", "port buffers"),
    (r"output\d", "output port", "port buffers"),
    (r"(clkbuf|clkload|delaybuf|cts)", "clock tree", "clock tree"),
    (r"ANTENNA", "antenna", "antenna repair"),
    (r"(TAP|tap|PHY)", "tap", "well taps and end caps"),
]
FUNCTIONS = [
    (r"sg13g2_(fill|decap)", "fill"),
    (r"sg13g2_s?dfrbpq?_\d+$", "flop"),
    (r"sg13g2_buf_\d+$", "buffer"),
    (r"sg13g2_inv_\d+$", "inverter"),
    (r"sg13g2_dlygate\w+$", "delay"),
    (r"sg13g2_tie(lo|hi)$", "tie"),
    (r"sg13g2_antenna\w*$", "antenna"),
    (r"sg13g2_s?l?gcp_\d+$", "clock gate"),
    (r"sg13g2_\w+$", "logic"),
]
REPEATERS = ("buffer", "inverter", "delay")
SPLITTING = ("slew", "capacitance", "fanout", "wire", "planned tree")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
MACRO_OUTPUTS = r"[AB]_DOUT"


class Fault(Exception):
    pass


def progress(message):
    print(f"area_record: {message}", file=sys.stderr, flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_areas(path):
    """Cell areas from Liberty: {cell: um2}"""
    text = open(path).read()
    areas = {name: float(area) for name, area in re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text)}
    if not areas:
        raise Fault(f"{path} has no cell with an area")
    return areas


def read_def(path):
    """Components with placement, and each net's pins. Wiring is skipped."""
    design = {"components": {}, "nets": {}, "dbu": None}
    section = None
    statement = []
    wiring = False
    sections = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    sections.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = []
                wiring = False
            elif not statement:
                raise Fault(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
            if not wiring:
                if section == "NETS" and "+" in words:
                    words = words[:words.index("+")] + [";"] * (words[-1] == ";")
                    wiring = True
                statement += words
            if line.rstrip().endswith(";"):
                if section == "COMPONENTS":
                    add_component(design, statement, path, number)
                else:
                    add_net(design, statement)
                statement = []
                wiring = False
    missing = {"COMPONENTS", "NETS"} - sections
    if missing or design["dbu"] is None:
        raise Fault(f"{path} lacks {', '.join(sorted(missing)) or 'UNITS'}")
    if section is not None:
        raise Fault(f"{path} ends inside {section}")
    return design


def add_component(design, words, path, number):
    if len(words) < 3:
        raise Fault(f"{path}:{number}: component without a master")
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


def read_cell_list(path):
    """Instance and master of each line of a stage's cell list"""
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2:
                raise Fault(f"{path}:{number}: expected an instance and its master: {line.strip()}")
            cells[unescape(words[0])] = words[1]
    if not cells:
        raise Fault(f"{path} lists no cell")
    return cells


def leaf(name):
    return re.split(r"[./]", name)[-1]


def origin(name, master):
    for pattern, key, _ in ORIGINS:
        if re.match(pattern, leaf(name)) or (key == "spare" and re.match(pattern, name)):
            return key
    if function(master) == "flop":
        return "registers"
    return "synthesis"


def function(master):
    for pattern, key in FUNCTIONS:
        if re.match(pattern, master):
            return key
    return "macro"


def is_output(master, pin):
    if master.startswith("sg13g2_"):
        return pin in OUTPUTS
    return bool(re.match(MACRO_OUTPUTS, pin))


def connectivity(design):
    """Driver and loads of each net, and each instance's nets by pin"""
    drivers, loads, pins = {}, collections.defaultdict(list), collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins[instance][pin] = net
            if instance == "PIN":
                drivers.setdefault(net, ("PIN", pin))
                continue
            master = design["components"].get(instance, {}).get("master")
            if master is None:
                raise Fault(f"net {net} names {instance}, which is no component")
            if is_output(master, pin):
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return drivers, loads, pins


def input_net(pins, instance):
    for pin in ("A", "a"):
        if pin in pins[instance]:
            return pins[instance][pin]
    return None


def root_of(instance, design, drivers, pins, classes):
    """Follow a repeater's input up through added repeaters to the net of the first other driver"""
    net = input_net(pins, instance)
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return net
        upstream = driver[0]
        if classes[upstream][1] in REPEATERS and classes[upstream][0] not in ("synthesis", "registers", "spare"):
            net = input_net(pins, upstream) or net
            continue
        return net
    return net


def tree_leaves(net, design, loads, pins, classes, seen):
    """Loads below a net that are not added repeaters, with the repeaters passed on the way"""
    found, repeaters, stack = [], [], [net]
    while stack:
        current = stack.pop()
        for instance, pin in loads.get(current, []):
            kind, role = classes.get(instance, ("macro", "macro"))
            if role in REPEATERS and kind not in ("synthesis", "registers", "spare") and instance not in seen:
                seen.add(instance)
                repeaters.append(instance)
                output = next((n for p, n in pins[instance].items() if p in OUTPUTS), None)
                if output:
                    stack.append(output)
            else:
                found.append((instance, pin))
    return found, repeaters


def net_kind(design, driver, leaves):
    """Name a root net by what it drives"""
    load_pins = collections.Counter(pin for _, pin in leaves)
    top = load_pins.most_common(1)[0][0] if load_pins else ""
    if driver and driver[0] == "PIN":
        source = f"port {driver[1]}"
    elif driver:
        source = design["components"][driver[0]]["master"]
    else:
        source = "undriven"
    if top == "SCE":
        return "scan enable", source
    if top == "RESET_B":
        return "reset", source
    if top in ("CLK", "A_CLK"):
        return "clock", source
    if top == "GATE":
        return "clock-gate enable", source
    if top == "S":
        return "multiplexer select", source
    if top.startswith("A_") or top.startswith("B_"):
        return "into SRAM", source
    return "data", source


def extent(design, instances):
    xs = [design["components"][i]["x"] for i in instances if design["components"].get(i, {}).get("x") is not None]
    ys = [design["components"][i]["y"] for i in instances if design["components"].get(i, {}).get("y") is not None]
    if not xs:
        return 0.0
    dbu = design["dbu"]
    return ((max(xs) - min(xs)) + (max(ys) - min(ys))) / dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--liberty", required=True, help="Liberty with the cell areas")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=CELLS",
                        help="cell list of a stage, in flow order")
    parser.add_argument("--out", required=True, help="record to write (reStructuredText)")
    parser.add_argument("--title", default="Cell area by origin")
    parser.add_argument("--top", type=int, default=25, help="root nets to list")
    args = parser.parse_args()
    try:
        write_record(args)
    except (Fault, OSError) as error:
        print(f"area_record: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


def write_record(args):
    progress(f"reading {args.liberty}")
    areas = read_areas(args.liberty)
    progress(f"reading {args.def_file}")
    design = read_def(args.def_file)
    stages = []
    for entry in args.stage:
        if "=" not in entry:
            raise Fault(f"--stage {entry}: expected NAME=FILE")
        name, path = entry.split("=", 1)
        progress(f"reading stage {name}")
        stages.append((name, read_cell_list(path)))

    # Classify every cell
    classes = {}
    unknown = set()
    for instance, entry in design["components"].items():
        master = entry["master"]
        role = function(master)
        if role != "macro" and master not in areas:
            unknown.add(master)
        classes[instance] = (origin(instance, master), role)
    if unknown:
        raise Fault(f"no Liberty area for {', '.join(sorted(unknown))}")
    for name, cells in stages:
        strange = {m for m in cells.values() if m.startswith("sg13g2_") and m not in areas and function(m) != "fill"}
        if strange:
            raise Fault(f"stage {name} has cells without a Liberty area: {', '.join(sorted(strange))}")

    def first_stage(instance):
        for name, cells in stages:
            if instance in cells:
                return name
        return "final" if stages else ""

    # Totals by origin and function
    table = collections.defaultdict(lambda: [0, 0.0])
    total_area = 0.0
    total_cells = 0
    by_stage = collections.defaultdict(lambda: [0, 0.0])
    for instance, (kind, role) in classes.items():
        if role in ("fill", "macro"):
            continue
        area = areas[design["components"][instance]["master"]]
        total_area += area
        total_cells += 1
        table[(kind, role)][0] += 1
        table[(kind, role)][1] += area
        if role in REPEATERS + ("tie",) and kind not in ("synthesis", "registers", "spare"):
            stage = first_stage(instance)
            by_stage[(kind, role, stage)][0] += 1
            by_stage[(kind, role, stage)][1] += area
    if total_cells == 0:
        raise Fault(f"{args.def_file} has no standard cell")

    # Root nets of the added repeaters that split nets
    progress("tracing repeater trees")
    drivers, loads, pins = connectivity(design)
    roots = collections.defaultdict(set)
    for instance, (kind, role) in classes.items():
        if kind in SPLITTING + ("setup buffering", "input port", "output port") and role in REPEATERS:
            roots[root_of(instance, design, drivers, pins, classes)].add(instance)
    trees = []
    by_kind = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for net in roots:
        seen = set()
        leaves, repeaters = tree_leaves(net, design, loads, pins, classes, seen)
        splitting = [r for r in repeaters if classes[r][0] in SPLITTING]
        area = sum(areas[design["components"][r]["master"]] for r in repeaters)
        kind, source = net_kind(design, drivers.get(net), leaves)
        floor = max(0, math.ceil((len(leaves) - 8) / 7)) if len(leaves) > 8 else 0
        trees.append((area, net, kind, source, len(leaves), len(repeaters), len(splitting), floor,
                      extent(design, [i for i, _ in leaves]), collections.Counter(classes[r][0] for r in repeaters),
                      collections.Counter(first_stage(r) for r in repeaters)))
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += len(repeaters)
        entry[2] += area
        entry[3] += floor
    trees.sort(reverse=True)

    # Write the record
    lines = [args.title, "=" * len(args.title), "",
             f"Generated by scripts/area_record.py from {args.def_file.split('/')[-1]} and the slow corner's Liberty areas.",
             f"Standard cells without fill: {total_cells:,}, {total_area:,.0f} um2.", "",
             "By origin and function", "-----------------------", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Origin", "     - Function", "     - Cells", "     - Area (um2)", "     - Share"]
    for (kind, role), (count, area) in sorted(table.items(), key=lambda item: -item[1][1]):
        lines += [f"   * - {kind}", f"     - {role}", f"     - {count:,}", f"     - {area:,.0f}",
                  f"     - {100 * area / total_area:.2f}%"]
    if stages:
        lines += ["", "Added repeaters and ties by the stage that first holds them", "-" * 59, "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Origin", "     - Function", "     - First stage", "     - Cells", "     - Area (um2)"]
        order = {name: i for i, (name, _) in enumerate(stages)}
        for (kind, role, stage), (count, area) in sorted(by_stage.items(),
                                                         key=lambda item: (item[0][0], item[0][1], order.get(item[0][2], 99))):
            lines += [f"   * - {kind}", f"     - {role}", f"     - {stage}", f"     - {count:,}", f"     - {area:,.0f}"]
    lines += ["", "Trees of added repeaters by what their root net drives", "-" * 54, "",
              "The floor is the fewest buffers that the fanout limit of 8 needs for the tree's loads.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Root net drives", "     - Trees", "     - Repeaters", "     - Fanout floor", "     - Area (um2)"]
    for kind, (count, repeaters, area, floor) in sorted(by_kind.items(), key=lambda item: -item[1][2]):
        lines += [f"   * - {kind}", f"     - {count:,}", f"     - {repeaters:,}", f"     - {floor:,}", f"     - {area:,.0f}"]
    lines += ["", f"Largest {args.top} trees", "-" * (len(str(args.top)) + 15), "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Root net", "     - Drives", "     - Driver", "     - Loads", "     - Extent (um)",
              "     - Repeaters", "     - Floor", "     - Area (um2)", "     - Added by", "     - First stage"]
    for area, net, kind, source, leaf_count, count, splitting, floor, span, origins, first in trees[:args.top]:
        added = ", ".join(f"{k} {v}" for k, v in origins.most_common())
        staged = ", ".join(f"{k} {v}" for k, v in first.most_common())
        lines += [f"   * - ``{net}``", f"     - {kind}", f"     - {source}", f"     - {leaf_count:,}", f"     - {span:,.0f}",
                  f"     - {count:,}", f"     - {floor:,}", f"     - {area:,.0f}", f"     - {added}", f"     - {staged}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    progress(f"wrote {args.out}: {total_cells:,} cells, {len(trees):,} repeater trees")


if __name__ == "__main__":
    sys.exit(main())
