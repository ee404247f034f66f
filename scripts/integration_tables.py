#!/usr/bin/env python3
"""Pin and scan chain tables from a routed DEF"""

import argparse
import re
import sys

# Cells that a chain may pass through between two scan flops
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")


def read_def(path):
    """Return the units, the pins, the cells and the nets of a DEF."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    section = text[text.index("\nPINS "):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    cells = dict(re.findall(r"^\s*- (\S+) (\S+)", text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")], re.M))
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
    return units, pins, cells, nets


def group_of(name):
    """Name the bus or stream group that a pin belongs to."""
    bus = re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"(p\d_(?:link_rx|link_tx|dma_rx|dma_tx|refetch))_", bus)
    return bus, match.group(1) if match else bus


def pin_table(pins):
    """List the pins along each edge, a stream group or a bus to a row."""
    rows = []
    for name, (layer, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        edge = "south" if y < 2.0 else "west" if x < 2.0 else "other"
        bus, group = group_of(name)
        rows.append((edge, x if edge == "south" else y, group if edge == "south" else bus, layer))
    rows.sort(key=lambda row: (row[0] != "south", row[1]))
    grouped = []
    for edge, position, group, layer in rows:
        if grouped and grouped[-1]["group"] == group and grouped[-1]["edge"] == edge:
            grouped[-1]["last"] = position
            grouped[-1]["count"] += 1
        else:
            grouped.append({"edge": edge, "group": group, "layer": layer, "first": position, "last": position,
                            "count": 1})
    return grouped


def chain_lengths(pins, cells, nets):
    """Follow each chain from its scan_in pin to its scan_out pin and count the scan flops."""
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and pin in ("Q", "X", "Y"):
                drivers[(instance, pin)] = net

    # Find the next scan flop or the chain's end behind a net, through buffers and inverters that repair added
    def next_stop(net, chain):
        frontier = [net]
        for _ in range(12):
            following = []
            for current in frontier:
                for instance, pin in nets.get(current, []):
                    if instance == "PIN" and pin == f"scan_out[{chain}]":
                        return "end", None
                    if pin == "SCD" and "sdfrbpq" in cells.get(instance, ""):
                        return "flop", instance
                for instance, pin in nets.get(current, []):
                    if pin == "A" and PASS_THROUGH.match(cells.get(instance, "")):
                        for output in ("X", "Y"):
                            if (instance, output) in drivers:
                                following.append(drivers[(instance, output)])
            frontier = following
        return "lost", None

    lengths = {}
    for name in sorted(pins):
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        chain = int(match.group(1))
        net = name
        count = 0
        lengths[chain] = None
        for _ in range(len(cells)):
            kind, flop = next_stop(net, chain)
            if kind != "flop":
                lengths[chain] = count if kind == "end" else None
                break
            count += 1
            net = drivers.get((flop, "Q"))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    units, pins, cells, nets = read_def(args.def_file)

    # Print the pin table as reStructuredText
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Pins\n     - Edge\n     - Layer\n     - Count\n     - From (um)\n     - To (um)")
    for row in pin_table(pins):
        print(f"   * - ``{row['group']}``\n     - {row['edge']}\n     - {row['layer']}\n     - {row['count']}\n"
              f"     - {row['first']:.2f}\n     - {row['last']:.2f}")

    # Print the chains
    print()
    for chain, length in sorted(chain_lengths(pins, cells, nets).items()):
        print(f"chain {chain}: {length if length is not None else 'not traced to its scan_out'} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
