#!/usr/bin/env python3
"""SRAM tie net noise"""

import argparse
import json
import math
import re
import sys
import time

REFERENCE_CELL = "sg13g2_inv_1"
WORST_SHOWN = 10


class InputError(Exception):
    pass


def progress(message):
    print(f"tie-noise: {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def number(self, name, default=None):
        value = self.attributes.get(name)
        return default if value is None else float(value)


TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    """The library group of a Liberty file, as nested groups and attributes."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def fail(reason):
        raise InputError(f"{path}: {reason} near token {position} ({' '.join(tokens[position:position + 6])})")

    def statements(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return
            following = tokens[position + 1] if position + 1 < len(tokens) else None
            if following == ":":
                if position + 2 >= len(tokens):
                    fail("attribute without a value")
                group.attributes[name] = tokens[position + 2].strip('"')
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == "(":
                close = position + 2
                while close < len(tokens) and tokens[close] != ")":
                    close += 1
                if close >= len(tokens):
                    fail("unclosed parenthesis")
                args = [[]]
                for token in tokens[position + 2:close]:
                    if token == ",":
                        args.append([])
                    else:
                        args[-1].append(token)
                args = [" ".join(token.strip('"') for token in part) if part[0].startswith('"') else "".join(part)
                        for part in args if part]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    statements(child)
                else:
                    group.attributes.setdefault(name, args)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                fail("unexpected token")
        if group.kind != "file":
            fail(f"group {group.kind} ({', '.join(group.args)}) is not closed")

    top = Group("file", [])
    statements(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def floats(text):
    return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else "", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indices = []
        for number in (1, 2):
            index = group.attributes.get(f"index_{number}", template.get(f"index_{number}"))
            if index is not None:
                self.indices.append(floats(" ".join(index)))
        values = floats(" ".join(group.attributes.get("values", [])))
        rows = len(self.indices[0]) if len(self.indices) == 2 else 1
        columns = len(self.indices[-1]) if self.indices else 1
        if not values or len(values) != rows * columns:
            raise InputError(f"{path}: table {group.kind} has {len(values)} values for {rows} x {columns}")
        self.rows = [values[row * columns:(row + 1) * columns] for row in range(rows)]

    def load_axis(self):
        if "total_output_net_capacitance" not in self.variables:
            return None
        return self.variables.index("total_output_net_capacitance")

    def curves(self):
        """Value against load, one curve for each value of the other index."""
        axis = self.load_axis()
        if axis is None:
            return []
        if len(self.indices) == 1:
            return [(self.indices[0], self.rows[0])]
        if axis == 1:
            return [(self.indices[1], row) for row in self.rows]
        return [(self.indices[0], [row[column] for row in self.rows]) for column in range(len(self.indices[1]))]


def interpolate(points, values, load):
    """Linear in load, held at the first point below the table and extended past its end."""
    if load <= points[0] or len(points) == 1:
        return values[0]
    for index in range(1, len(points)):
        if load <= points[index] or index == len(points) - 1:
            low, high = points[index - 1], points[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def slope(points, values):
    mean_x = sum(points) / len(points)
    mean_y = sum(values) / len(values)
    return (sum((x - mean_x) * (y - mean_y) for x, y in zip(points, values))
            / sum((x - mean_x) ** 2 for x in points))


class Library:
    """Pin capacitances, output functions and load tables of the cells of some Liberty files."""

    def __init__(self):
        self.pins = {}
        self.library_of = {}
        self.settings = {}

    def add(self, path):
        library = read_liberty(path)
        unit = library.attributes.get("capacitive_load_unit")
        if unit is None or [word.lower() for word in unit] != ["1", "pf"]:
            raise InputError(f"{path}: capacitive load unit is {unit}, not 1 pF")
        if library.attributes.get("time_unit", "").lower() != "1ns":
            raise InputError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1 ns")
        for name in ("nom_voltage", "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_fall"):
            if library.number(name) is None:
                raise InputError(f"{path}: no {name}")
        self.settings[path] = {
            "voltage": library.number("nom_voltage"),
            "low": library.number("slew_lower_threshold_pct_rise") / 100,
            "high": library.number("slew_upper_threshold_pct_fall") / 100,
            "input_cap": library.number("default_input_pin_cap", 0.0),
        }
        templates = {}
        for group in library.children("lu_table_template"):
            templates[group.args[0]] = dict(group.attributes)
        bus_types = {}
        for group in library.children("type"):
            bus_types[group.args[0]] = (int(group.number("bit_from")), int(group.number("bit_to")))
        cells = library.children("cell")
        if not cells:
            raise InputError(f"{path}: no cells")
        for cell in cells:
            name = cell.args[0]
            self.library_of[name] = path
            pins = self.pins.setdefault(name, {})
            for pin in cell.children("pin"):
                self.add_pin(pins, pin.args[0], pin, None, templates, path)
            for bus in cell.children("bus"):
                first, last = bus_types[bus.attributes["bus_type"]]
                for bit in range(min(first, last), max(first, last) + 1):
                    self.add_pin(pins, f"{bus.args[0]}[{bit}]", bus, None, templates, path)
                for pin in bus.children("pin"):
                    match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", pin.args[0])
                    if not match:
                        raise InputError(f"{path}: cannot read bus pin {pin.args[0]} of {name}")
                    low = int(match.group(2))
                    high = int(match.group(3)) if match.group(3) else low
                    for bit in range(min(low, high), max(low, high) + 1):
                        self.add_pin(pins, f"{match.group(1)}[{bit}]", pin, None, templates, path)
        return self.settings[path]

    def add_pin(self, pins, name, group, bus, templates, path):
        entry = pins.setdefault(name, {"direction": None, "capacitance": None, "function": None, "tables": []})
        for source in (bus, group):
            if source is None:
                continue
            if "direction" in source.attributes:
                entry["direction"] = source.attributes["direction"]
            if "function" in source.attributes:
                entry["function"] = source.attributes["function"]
            capacitance = source.number("capacitance")
            if capacitance is None and "rise_capacitance" in source.attributes:
                capacitance = max(source.number("rise_capacitance"), source.number("fall_capacitance", 0.0))
            if capacitance is not None:
                entry["capacitance"] = capacitance
        for timing in group.children("timing"):
            for table in timing.groups:
                if table.kind in ("rise_transition", "fall_transition", "cell_rise", "cell_fall"):
                    entry["tables"].append((table.kind, Table(table, templates, path)))

    def pin(self, cell, name):
        pins = self.pins.get(cell)
        if pins is None:
            raise InputError(f"cell {cell} is in no Liberty file given")
        if name not in pins:
            raise InputError(f"pin {name} of {cell} is not in its Liberty")
        return pins[name]

    def input_cap(self, cell, name):
        entry = self.pin(cell, name)
        if entry["capacitance"] is not None:
            return entry["capacitance"]
        if entry["direction"] == "output":
            return 0.0
        return self.settings[self.library_of[cell]]["input_cap"]

    def fastest_transition(self, cell, name, load):
        """Smallest output transition of any arc of the pin at this load, at any input slew."""
        best = None
        for kind, table in self.pin(cell, name)["tables"]:
            if not kind.endswith("transition"):
                continue
            for points, values in table.curves():
                value = interpolate(points, values, load)
                best = value if best is None else min(best, value)
        return best

    def tie_cells(self):
        ties = {}
        for cell, pins in self.pins.items():
            for name, entry in pins.items():
                if entry["direction"] == "output" and entry["function"] in ("0", "1"):
                    ties[cell] = (name, int(entry["function"]))
        return ties

    def holding_resistance(self, cell, name):
        """Pull-up and pull-down resistance in kohm from the load slope of the cell's delay and transition."""
        settings = self.settings[self.library_of[cell]]
        spread = math.log((1 - settings["low"]) / (1 - settings["high"]))
        readings = {"rise": [], "fall": []}
        for kind, table in self.pin(cell, name)["tables"]:
            curves = table.curves()
            if not curves:
                continue
            points, values = curves[0]
            edge = "rise" if "rise" in kind else "fall"
            divisor = spread if kind.endswith("transition") else math.log(2)
            readings[edge].append(slope(points, values) / divisor)
        if not readings["rise"] or not readings["fall"]:
            raise InputError(f"{cell} {name} has no load tables to read a resistance from")
        return {edge: max(values) for edge, values in readings.items()}


# DEF

def read_def(path, ties, macros):
    """Tie cells and macros of the components, and the pins of each net that holds a tie output."""
    masters = {}
    nets = {}
    section = None
    statement = []
    wiring = False
    counts = {}
    declared = {}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    counts[section] = 0
                    declared[section] = int(words[1])
                continue
            if words[0] == "END":
                if len(words) < 2 or words[1] != section or statement:
                    raise InputError(f"{path}:{number}: section {section} ends inside a statement")
                section = None
                continue
            if words[0] == "-":
                if statement:
                    raise InputError(f"{path}:{number}: statement starts before the last one ended")
                statement = []
                wiring = False
                counts[section] += 1
            elif not statement:
                raise InputError(f"{path}:{number}: line outside any statement in {section}")
            if not wiring:
                if section == "NETS" and "+" in words:
                    words = words[:words.index("+")]
                    wiring = True
                statement += words
            if line.rstrip().endswith(";"):
                if section == "COMPONENTS":
                    master = statement[2]
                    if master in ties or master in macros:
                        masters[unescape(statement[1])] = master
                else:
                    add_net(nets, statement, masters, ties, path, number)
                statement = []
                wiring = False
    if section is not None or set(counts) != {"COMPONENTS", "NETS"}:
        raise InputError(f"{path}: components and nets are not both complete")
    if counts != declared:
        raise InputError(f"{path}: {counts} statements where the sections declare {declared}")
    return masters, nets, counts


def add_net(nets, words, masters, ties, path, number):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"{path}:{number}: cannot read the connections of net {name}")
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    rest = [word for word in words[index:] if word != ";"]
    if rest:
        raise InputError(f"{path}:{number}: unexpected {' '.join(rest[:3])} in net {name}")
    for instance, pin in connections:
        master = masters.get(instance)
        if master in ties and pin == ties[master][0]:
            nets[name] = connections
            return


# SPEF

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


class Parasitics:
    def __init__(self):
        self.names = {}
        self.nets = {}
        self.pin_net = {}
        self.couplings = {}
        self.scale = None
        self.delimiter = ":"


def read_spef(path, tie_names, tie_pins):
    """Every net's pins and capacitance, and the coupling capacitors that touch a tie net."""
    spef = Parasitics()
    tie_ids = set()
    tie_nodes = set()
    section = "header"
    net = None
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    def fail(number, reason):
        raise InputError(f"{path}:{number}: {reason}")

    # Resolve the tie nets and their pins once the name map is read
    def map_ties():
        instances = {}
        for key, name in spef.names.items():
            if name in tie_names:
                tie_ids.add(key)
            instances[name] = key
        for instance, pin in tie_pins:
            if instance in instances:
                tie_nodes.add(f"{instances[instance]}{spef.delimiter}{pin}")

    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if section == "net":
                if keyword == "*CONN" or keyword == "*CAP" or keyword == "*RES":
                    part = keyword
                elif keyword == "*END":
                    section = "nets"
                    net = None
                elif part == "*CONN":
                    if keyword == "*P" and len(words) >= 3:
                        net["pins"].append((words[1], words[2], None))
                        spef.pin_net[words[1]] = net["id"]
                    elif keyword == "*I" and len(words) >= 3:
                        cell = words[words.index("*D") + 1] if "*D" in words else None
                        net["pins"].append((words[1], words[2], cell))
                        spef.pin_net[words[1]] = net["id"]
                    else:
                        fail(number, f"cannot read connection: {line.strip()}")
                elif part == "*CAP":
                    try:
                        value = float(words[-1]) * spef.scale
                    except ValueError:
                        fail(number, f"cannot read capacitance: {line.strip()}")
                    if len(words) == 3:
                        net["ground"] += value
                    elif len(words) == 4:
                        first, second = sorted(words[1:3])
                        if (first.split(spef.delimiter)[0] in tie_ids or second.split(spef.delimiter)[0] in tie_ids
                                or first in tie_nodes or second in tie_nodes):
                            key = (first, second)
                            spef.couplings[key] = max(spef.couplings.get(key, 0.0), value)
                    else:
                        fail(number, f"cannot read capacitance: {line.strip()}")
                elif part == "*RES":
                    if len(words) != 4:
                        fail(number, f"cannot read resistance: {line.strip()}")
                else:
                    fail(number, f"line before *CONN: {line.strip()}")
            elif keyword == "*D_NET":
                if section == "map":
                    map_ties()
                if len(words) != 3 or spef.scale is None:
                    fail(number, f"cannot read net header: {line.strip()}")
                try:
                    total = float(words[2]) * spef.scale
                except ValueError:
                    fail(number, f"cannot read net header: {line.strip()}")
                net = {"id": words[1], "total": total, "ground": 0.0, "pins": []}
                if words[1] in spef.nets:
                    fail(number, f"net {words[1]} appears twice")
                spef.nets[words[1]] = net
                section = "net"
                part = None
            elif section == "nets":
                fail(number, f"line between nets: {line.strip()}")
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*PORTS":
                if section == "map":
                    map_ties()
                section = "ports"
            elif section == "map":
                if len(words) != 2 or not keyword.startswith("*"):
                    fail(number, f"cannot read name map entry: {line.strip()}")
                spef.names[keyword] = unescape(words[1])
            elif section == "ports":
                if len(words) < 2:
                    fail(number, f"cannot read port: {line.strip()}")
            elif keyword == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in UNITS:
                    fail(number, f"cannot read capacitance unit: {line.strip()}")
                spef.scale = float(words[1]) * UNITS[words[2].upper()]
            elif keyword == "*DELIMITER":
                spef.delimiter = words[1]
            elif not keyword.startswith("*"):
                fail(number, f"cannot read header line: {line.strip()}")
    if section == "net":
        raise InputError(f"{path}: ends inside net {net['id']}, the file is cut short")
    if not spef.nets:
        raise InputError(f"{path}: no nets")
    return spef


def node_net(spef, node):
    prefix = node.split(spef.delimiter)[0]
    if prefix in spef.nets:
        return prefix
    return spef.pin_net.get(node)


def node_name(spef, node):
    if spef.delimiter in node:
        prefix, pin = node.split(spef.delimiter, 1)
        return spef.names.get(prefix, prefix), pin
    return None, node


# Bounds

def compact_pins(pins):
    """A_BIST_DIN[61], A_BIST_DIN[62] as A_BIST_DIN[61:62]."""
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(pin, [])
    parts = []
    for name, bits in sorted(buses.items()):
        if not bits:
            parts.append(name)
            continue
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts.append(",".join(f"{name}[{low}]" if low == high else f"{name}[{low}:{high}]" for low, high in runs))
    return " ".join(parts)


def analyse(args):
    started = time.time()

    # Read the cell and macro Liberty of the corner
    library = Library()
    progress(f"reading {args.liberty}")
    cell_settings = library.add(args.liberty)
    macro_settings = {}
    for path in args.sram_liberty:
        progress(f"reading {path}")
        before = set(library.pins)
        settings = library.add(path)
        for cell in set(library.pins) - before:
            macro_settings[cell] = settings
    supply = cell_settings["voltage"]
    for path, settings in library.settings.items():
        if abs(settings["voltage"] - supply) > 1e-3:
            raise InputError(f"{path} is at {settings['voltage']} V, the cells at {supply} V")
    ties = library.tie_cells()
    if not ties:
        raise InputError(f"no tie cell in {args.liberty}")
    resistance = library.holding_resistance(REFERENCE_CELL, "Y")
    progress(f"supply {supply:.2f} V; tie cells {', '.join(sorted(ties))}; holding resistance from "
             f"{REFERENCE_CELL}: pull-up {resistance['rise']:.2f} kohm, pull-down {resistance['fall']:.2f} kohm")

    # Find the tie nets that reach a macro pin
    progress(f"reading {args.def_file}")
    masters, def_nets, counts = read_def(args.def_file, ties, macro_settings)
    victims = {}
    for name, connections in def_nets.items():
        macro_pins = [(instance, pin) for instance, pin in connections if masters.get(instance) in macro_settings]
        if macro_pins:
            victims[name] = {"connections": connections, "macro_pins": macro_pins}
    progress(f"{counts['COMPONENTS']} components, {counts['NETS']} nets, {len(def_nets)} nets driven by a tie cell, "
             f"{len(victims)} of them reach an SRAM pin")
    if not victims:
        raise InputError(f"{args.def_file}: no tie net reaches an SRAM pin")

    # Read the parasitics of every net and the couplings of the tie nets
    progress(f"reading {args.spef}")
    tie_pins = {(instance, pin) for victim in victims.values() for instance, pin in victim["connections"]}
    spef = read_spef(args.spef, set(victims), tie_pins)
    progress(f"{len(spef.nets)} nets, capacitance unit {spef.scale:g} pF, "
             f"{len(spef.couplings)} coupling capacitors touch a tie net")
    net_ids = {spef.names.get(key, key): key for key in spef.nets}

    # Match every tie net and its pins between the DEF and the SPEF
    tie_ids = {}
    for name, victim in victims.items():
        key = net_ids.get(name)
        if key is None:
            raise InputError(f"tie net {name} is not in {args.spef}")
        spef_pins = {node_name(spef, node) for node, _, _ in spef.nets[key]["pins"]}
        if spef_pins != set(victim["connections"]):
            raise InputError(f"tie net {name} has other pins in {args.spef} than in {args.def_file}")
        tie_ids[key] = name

    # Sum the coupling of each tie net by neighbour
    coupled = {key: {} for key in tie_ids}
    for (first, second), value in spef.couplings.items():
        nets = [node_net(spef, first), node_net(spef, second)]
        for node, net in zip((first, second), nets):
            if net is None:
                raise InputError(f"coupling node {node} belongs to no net of {args.spef}")
        if nets[0] == nets[1]:
            continue
        for own, other in (nets, nets[::-1]):
            if own in coupled:
                coupled[own][other] = coupled[own].get(other, 0.0) + value

    # Find the fastest edge of each neighbour
    tie_masters = set(ties)
    fastest_any = min(value for pins in library.pins.values() for entry in pins.values()
                      for kind, table in entry["tables"] if kind.endswith("transition")
                      for row in table.rows for value in row)
    edges = {}

    def neighbour_edge(key):
        if key in edges:
            return edges[key]
        net = spef.nets[key]
        load = net["total"]
        drivers = []
        for node, direction, cell in net["pins"]:
            instance, pin = node_name(spef, node)
            if instance is None:
                if direction == "I":
                    drivers.append(("port", None))
                continue
            if cell is None:
                raise InputError(f"pin {node} of net {spef.names.get(key, key)} has no cell in {args.spef}")
            if direction in ("O", "B"):
                drivers.append((cell, pin))
            if direction in ("I", "B"):
                load += library.input_cap(cell, pin)
        if not drivers:
            raise InputError(f"net {spef.names.get(key, key)} has no driver in {args.spef}")
        if all(cell in tie_masters for cell, _ in drivers):
            edges[key] = (None, drivers[0][0], load)
            return edges[key]
        best = None
        for cell, pin in drivers:
            if cell == "port":
                value = fastest_any
            elif cell in tie_masters:
                continue
            else:
                value = library.fastest_transition(cell, pin, load)
                if value is None:
                    raise InputError(f"{cell} {pin} has no transition table")
            if best is None or value < best[0]:
                best = (value, cell, load)
        edges[key] = best
        return best

    # Bound the noise of each tie net
    results = []
    for key, name in tie_ids.items():
        net = spef.nets[key]
        value = None
        pin_cap = 0.0
        for node, direction, cell in net["pins"]:
            instance, pin = node_name(spef, node)
            if cell in tie_masters and direction in ("O", "B"):
                value = ties[cell][1]
            elif cell is not None:
                pin_cap += library.input_cap(cell, pin)
        if value is None:
            raise InputError(f"tie net {name} has no tie output in {args.spef}")
        margin_fraction = min(macro_settings[cell]["low"] if value == 0 else 1 - macro_settings[cell]["high"]
                              for _, _, cell in net["pins"] if cell in macro_settings)
        coupling = sum(coupled[key].values())
        total = net["ground"] + coupling + pin_cap
        sharing = supply * coupling / total
        hold = resistance["rise"] if value == 1 else resistance["fall"]
        constant = hold * total
        aggressors = []
        current = 0.0
        for other, capacitance in coupled[key].items():
            transition, driver, load = neighbour_edge(other)
            if transition is None:
                aggressors.append({"net": spef.names.get(other, other), "coupling": capacitance, "transition": None,
                                   "driver": driver, "share": 0.0})
                continue
            # A ramp through the coupling into the tie's holding resistance and the net's whole capacitance peaks
            # at the ramp's end, at R Cc Vdd / t times 1 - exp(-t / R Ctotal)
            share = capacitance / transition * (1.0 - math.exp(-transition / constant))
            current += share
            aggressors.append({"net": spef.names.get(other, other), "coupling": capacitance, "transition": transition,
                               "driver": driver, "share": share})
        slew_bound = supply * hold * current
        figure = min(sharing, slew_bound)
        margin = args.margin if args.margin is not None else margin_fraction * supply
        aggressors.sort(key=lambda entry: (-entry["share"], -entry["coupling"]))
        victim = victims[name]
        macros = sorted({instance for instance, _ in victim["macro_pins"]})
        results.append({
            "net": name, "tie": "tiehi" if value == 1 else "tielo", "pins": len(victim["connections"]) - 1,
            "macros": macros, "sram_pins": compact_pins([pin for _, pin in victim["macro_pins"]]),
            "ground": net["ground"], "pin_cap": pin_cap, "coupling": coupling, "total": total,
            "sharing": sharing, "resistance": hold, "slew_bound": slew_bound, "figure": figure,
            "margin": margin, "aggressors": aggressors,
        })
    quiet = sum(edge[0] is None for edge in edges.values())
    ports = sum(edge[1] == "port" for edge in edges.values())
    progress(f"{len(edges)} neighbour nets, {quiet} of them driven by ties, {ports} from ports "
             f"(taken at the fastest transition of any cell, {fastest_any * 1e3:.1f} ps)")
    results.sort(key=lambda entry: -entry["figure"] / entry["margin"])
    summary = {"supply": supply, "resistance": resistance, "margin_source": "given" if args.margin is not None
               else "from the SRAM Liberty's slew thresholds", "spef": args.spef, "def": args.def_file,
               "seconds": round(time.time() - started, 1), "nets": results}
    return summary


def report(summary):
    results = summary["nets"]
    print()
    print(f"Worst {min(WORST_SHOWN, len(results))} of {len(results)} tie nets at SRAM pins "
          f"(capacitance in fF, voltage in mV, supply {summary['supply']:.2f} V, margin {summary['margin_source']})")
    header = f"{'net':<10} {'tie':<6} {'pins':>4} {'Cc':>6} {'Ctotal':>7} {'shared':>7} {'ramp':>7} " \
             f"{'figure':>6} {'margin':>6}  SRAM pins"
    print(header)
    print("-" * len(header))
    for entry in results[:WORST_SHOWN]:
        print(f"{entry['net']:<10} {entry['tie']:<6} {entry['pins']:>4} {entry['coupling'] * 1e3:>6.2f} "
              f"{entry['total'] * 1e3:>7.2f} {entry['sharing'] * 1e3:>7.1f} {entry['slew_bound'] * 1e3:>7.1f} "
              f"{entry['figure'] * 1e3:>6.1f} {entry['margin'] * 1e3:>6.0f}  "
              f"{entry['macros'][0].rsplit('.', 1)[0]} {entry['sram_pins']}")
    worst = results[0]
    print()
    print(f"Worst net {worst['net']} ({worst['tie']}, holding resistance {worst['resistance']:.2f} kohm): "
          f"{worst['figure'] * 1e3:.1f} mV against {worst['margin'] * 1e3:.0f} mV")
    for entry in worst["aggressors"][:3]:
        edge = "quiet" if entry["transition"] is None else f"{entry['transition'] * 1e3:.1f} ps"
        print(f"  aggressor {entry['net']:<40} {entry['coupling'] * 1e3:6.3f} fF, {entry['driver']}, {edge}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="extracted parasitics of one corner")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty of the same corner")
    parser.add_argument("--sram-liberty", action="append", required=True, help="SRAM Liberty of the same corner")
    parser.add_argument("--margin", type=float, help="bound in volts in place of the SRAM Liberty's")
    parser.add_argument("--record", help="JSON file for the figures of every net")
    args = parser.parse_args()
    try:
        summary = analyse(args)
    except InputError as error:
        print(f"tie-noise: FAIL input: {error}", file=sys.stderr)
        return 2
    report(summary)
    if args.record:
        with open(args.record, "w") as stream:
            json.dump(summary, stream, indent=1)
    over = [entry for entry in summary["nets"] if entry["figure"] > entry["margin"]]
    print()
    for entry in over:
        print(f"tie-noise: FAIL {entry['net']} {entry['figure'] * 1e3:.1f} mV over {entry['margin'] * 1e3:.0f} mV")
    if over:
        print(f"tie-noise: FAIL {len(over)} of {len(summary['nets'])} tie nets over their margin")
        return 1
    print(f"tie-noise: PASS {len(summary['nets'])} tie nets within their margin ({summary['seconds']} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
