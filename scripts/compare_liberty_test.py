#!/usr/bin/env python3
"""Liberty comparison test"""

import argparse
import os
import re
import subprocess
import sys

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_liberty.py")


def shift_arc(text, pin, timing_type, table, delta):
    """Add delta (ns) to every value of one table of one arc of one pin."""
    start = text.index(f'pin("{pin}")')
    group = re.compile(r"timing\(\) \{(.*?)\n      \}", re.S)
    for match in group.finditer(text, start):
        body = match.group(1)
        if f"timing_type : {timing_type};" not in body or "sdf_cond" in body:
            continue
        table_match = re.search(re.escape(table) + r"\([^)]*\) \{\s*values\((.*?)\);", body, re.S)
        if not table_match:
            continue
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + delta:.5f}",
                        table_match.group(1))
        body = body[:table_match.start(1)] + values + body[table_match.end(1):]
        return text[:match.start(1)] + body + text[match.end(1):]
    raise SystemExit(f"compare-liberty-test: no {timing_type} {table} arc on {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--block-timing", required=True, help="block figures from a run of the comparison")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta -threads 4")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.model) as stream:
        model = stream.read()

    # Each case: a model, whether the comparison must pass, and the line that a failure must print
    cases = [
        ("unchanged", model, True, None),
        ("setup_plus_50ps", shift_arc(model, "p0_link_rx_data[0]", "setup_rising", "rise_constraint", 0.05), False,
         "p0_link_rx_data[0] setup rise"),
        ("output_plus_80ps", shift_arc(model, "p1_link_tx_data[5]", "rising_edge", "cell_fall", 0.08), False,
         "p1_link_tx_data[5] late_output fall"),
        ("hold_minus_30ps", shift_arc(model, "p0_dma_rx_ready", "hold_rising", "rise_constraint", -0.03), False,
         "p0_dma_rx_ready hold rise"),
        ("hold_plus_15ps", shift_arc(model, "p0_dma_tx_data[1]", "hold_rising", "rise_constraint", 0.015), False,
         "p0_dma_tx_data[1] hold rise"),
    ]
    failures = 0
    for name, text, should_pass, expected in cases:
        folder = os.path.join(args.work, name)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "model.lib")
        with open(path, "w") as stream:
            stream.write(text)
        command = [sys.executable, CHECKER, "--model", path, "--libs", *args.libs, "--netlist", args.netlist,
                   "--spef", args.spef, "--sdc", args.sdc, "--work", folder, "--block-timing", args.block_timing,
                   "--sta", args.sta]
        print(f"compare-liberty-test: {name}", flush=True)
        result = subprocess.run(command, capture_output=True, text=True)
        passed = result.returncode == 0
        named = expected is None or any(expected in line and "FAIL" in line for line in result.stdout.splitlines())
        if passed == should_pass and named:
            print(f"compare-liberty-test: {name} {'passes' if passed else 'fails'} as it must")
        else:
            failures += 1
            print(result.stdout[-3000:] + result.stderr[-2000:])
            print(f"compare-liberty-test: FAIL {name} exited {result.returncode}, expected "
                  f"{'a pass' if should_pass else 'a failure naming ' + expected}")
    if failures:
        print(f"compare-liberty-test: FAIL {failures} of {len(cases)} cases")
        return 1
    print(f"compare-liberty-test: PASS {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
