#!/usr/bin/env python3
"""Floorplan check test"""

import argparse
import os
import re
import subprocess
import sys

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def swap_pins(text):
    """Swap the places of two south pins of port 0."""
    places = {}
    for name in ("p0_link_rx_data[0]", "p0_link_rx_data[1]"):
        match = re.search(r"- " + re.escape(name) + r" .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.S)
        places[name] = match
    first, second = places.values()
    span_a, span_b = first.span(1), second.span(1)
    x_a, x_b = first.group(1), second.group(1)
    if span_a[0] > span_b[0]:
        span_a, span_b, x_a, x_b = span_b, span_a, x_b, x_a
    return text[:span_a[0]] + x_b + text[span_a[1]:span_b[0]] + x_a + text[span_b[1]:]


def flip_macro(text):
    """Turn a lower context macro so that its pins face the south band."""
    pattern = r"(- u_port0\\?\.u_context\\?\.u_sram_low\S* RM_IHPSG13_1P_256x64_c2_bm_bist .*?\) )FS"
    changed, count = re.subn(pattern, r"\1N", text, count=1, flags=re.S)
    assert count == 1, "no lower context macro found"
    return changed


def cell_in_halo(text):
    """Move one placed cell into the halo under a macro."""
    macro = re.search(r"- u_port0\\?\.u_context\\?\.u_sram_low\S* \S+ .*?FIXED \( (\d+) (\d+) \)", text, re.S)
    x, y = int(macro.group(1)), int(macro.group(2))
    target = f"( {x + 20000} {y - 7560} )"
    changed, count = re.subn(r"(- spare_0_gate_0 \S+ .*?PLACED )\( -?\d+ -?\d+ \)", lambda m: m.group(1) + target, text, count=1, flags=re.S)
    assert count == 1, "no spare gate found"
    return changed


def move_capture(text):
    """Move one window capture register 400 um east of its pin."""
    pattern = r"(- u_port0\\?\.u_tx_sequencer\\?\.u_window\\?\.upper_capture\\?\[5\\?\]\S* \S+ .*?(?:FIRM|PLACED|FIXED) \( )(-?\d+)( -?\d+ \))"
    changed, count = re.subn(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 400000) + m.group(3), text, count=1, flags=re.S)
    assert count == 1, "no capture register found"
    return changed


def add_cells(text):
    """Add 2,500 unplaced buffers of the largest drive, over two points of the free core."""
    end = text.index("\nEND COMPONENTS")
    extra = "".join(f"\n    - added_cell_{index} sg13g2_buf_16 + UNPLACED ;" for index in range(2500))
    return text[:end] + extra + text[end:]


def mix_clocks(text):
    """Hang one ring_clk flop of chain 7 on clk."""
    nets = text[text.index("\nNETS "):]
    ring = re.search(r"\n\s*- ring_clk (.*?);", nets, re.S)
    flop = re.search(r"\( (\S+) CLK \)", ring.group(1))
    connection = flop.group(0)
    start = text.index("\nNETS ")
    head, body = text[:start], text[start:]
    body = body.replace(connection + " ", "", 1) if connection + " " in body else body.replace(connection, "", 1)
    body = re.sub(r"(\n\s*- clk )", lambda m: m.group(1) + connection + " ", body, count=1)
    return head + body


def move_far(text):
    """Move one repair buffer of the south band 400 um east along its row, away from its unlegalized place."""
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"(\n\s*- rebuffer\d+ sg13g2_buf_\S+ .*?PLACED \( )(\d+) (\d+)( \))"
    for match in re.finditer(pattern, text):
        x, y = int(match.group(2)), int(match.group(3))
        if y < 500 * dbu and x < 1500 * dbu:
            moved = f"{match.group(1)}{x + 400 * dbu} {y}{match.group(4)}"
            return text[:match.start()] + moved + text[match.end():]
    raise AssertionError("no repair buffer found in the south band")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--unlegalized", help="DEF of the placement before legalization, by default "
                        "3_4_place_resized.def beside the placed DEF")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    unlegalized = args.unlegalized or os.path.join(os.path.dirname(args.def_file), "3_4_place_resized.def")
    if not os.path.isfile(unlegalized):
        print(f"check-floorplan-test: FAIL, no unlegalized placement at {unlegalized}")
        return 1
    with open(args.def_file) as stream:
        text = stream.read()
    with open(args.config) as stream:
        config = stream.read()

    # Each case: a wrong layout or setting, and the checks that must fail on it. A turned macro also takes
    # its data pins away from their capture registers. Only the layout as built and the last case are compared
    # with the unlegalized placement, since the other cases move cells for checks of their own.
    cases = [
        ("placed layout as built", text, config, True, None),
        ("two pins swapped", swap_pins(text), config, False, {"pin order"}),
        ("lower context macro turned", flip_macro(text), config, False, {"macro orientation", "capture registers"}),
        ("cell in a macro halo", cell_in_halo(text), config, False, {"keep-outs"}),
        ("ring_clk flop on clk", mix_clocks(text), config, False, {"scan chains"}),
        ("capture register far from its pin", move_capture(text), config, False, {"capture registers"}),
        ("cells over the outline's area", add_cells(text), config, False, {"utilization"}),
        ("signals up to TopMetal1", text, re.sub(r"MAX_ROUTING_LAYER = \S+", "MAX_ROUTING_LAYER = TopMetal1", config), False, {"routing layers"}),
        ("cell moved far by legalization", move_far(text), config, True, {"legalization displacement"}),
    ]
    failures = 0
    baseline = None
    for index, (title, layout, settings, compared, expected) in enumerate(cases):
        def_path = os.path.join(args.work, f"case{index}.def")
        config_path = os.path.join(args.work, f"case{index}.mk")
        with open(def_path, "w") as stream:
            stream.write(layout)
        with open(config_path, "w") as stream:
            stream.write(settings)
        command = [sys.executable, CHECKER, "--def", def_path, "--config", config_path]
        if compared:
            command += ["--unlegalized", unlegalized]
        result = subprocess.run(command, capture_output=True, text=True)
        failed = {" ".join(line.split()[1:]) for line in result.stdout.splitlines() if line.startswith("FAIL  ")}

        # Judge each wrong case by what it adds to the layout as built, which may already miss a target
        if expected is None:
            baseline = failed
            good = result.returncode in (0, 1) and "Traceback" not in result.stderr
            failures += not good
            print(f"{'ok  ' if good else 'BAD '} {title}: exit {result.returncode}, failed {sorted(failed) or 'nothing'}")
            continue
        added = failed - baseline
        good = result.returncode == 1 and added == expected
        failures += not good
        print(f"{'ok  ' if good else 'BAD '} {title}: exit {result.returncode}, newly failed {sorted(added) or 'nothing'}")
    print(f"check-floorplan-test: {len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
