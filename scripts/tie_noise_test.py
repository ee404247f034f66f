#!/usr/bin/env python3
"""SRAM tie net noise test"""

import argparse
import json
import math
import os
import re
import subprocess
import sys

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tie_noise.py")
FACTOR = 10


def run(args, spef, label, margin=None):
    record = os.path.join(args.work, f"{label}.json")
    if os.path.exists(record):
        os.remove(record)
    command = [sys.executable, CHECKER, "--spef", spef, "--def", args.def_file, "--liberty", args.liberty,
               "--record", record]
    for path in args.sram_liberty:
        command += ["--sram-liberty", path]
    if margin is not None:
        command += ["--margin", f"{margin:.4f}"]
    print(f"tie-noise-test: {label}: running the check", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, f"{label}.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    summary = None
    if os.path.exists(record):
        with open(record) as stream:
            summary = json.load(stream)
    last = (result.stderr.strip() or result.stdout.strip()).splitlines()[-1:]
    return result, summary, last[0] if last else ""


def net_ids(text, names):
    """Name-map keys of the given nets."""
    found = {}
    start = text.index("*NAME_MAP")
    end = text.index("\n*PORTS", start) if "\n*PORTS" in text else text.index("\n*D_NET", start)
    for line in text[start:end].splitlines()[1:]:
        words = line.split()
        if len(words) == 2 and words[1].replace("\\", "") in names:
            found[words[1].replace("\\", "")] = words[0]
    missing = set(names) - set(found)
    if missing:
        raise SystemExit(f"tie-noise-test: {', '.join(sorted(missing))} not in the name map")
    return found


def raise_coupling(text, victim, aggressor):
    """Multiply every coupling capacitor between the internal nodes of two nets."""
    pair = {victim, aggressor}
    lines = text.split("\n")
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) != 4 or not words[1].startswith("*") or ":" not in words[1] or ":" not in words[2]:
            continue
        if {words[1].split(":")[0], words[2].split(":")[0]} != pair:
            continue
        try:
            value = float(words[3])
        except ValueError:
            continue
        lines[index] = f"{words[0]} {words[1]} {words[2]} {value * FACTOR:g}"
        changed += 1
    if not changed:
        raise SystemExit("tie-noise-test: no coupling capacitor between the worst net and its aggressor")
    return "\n".join(lines), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-liberty", action="append", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = []

    def expect(condition, message):
        print(f"tie-noise-test: {'ok  ' if condition else 'BAD '} {message}", flush=True)
        if not condition:
            failures.append(message)

    # Run the check on the extraction as it is
    result, base, last = run(args, args.spef, "extracted")
    if result.returncode not in (0, 1) or base is None:
        print(f"tie-noise-test: FAIL the check cannot read the extraction: exit {result.returncode}, {last}")
        return 1
    worst = base["nets"][0]
    aggressor = worst["aggressors"][0]
    bound = math.ceil(worst["figure"] * 1.05 * 1000) / 1000
    print(f"tie-noise-test: worst net {worst['net']} at {worst['figure'] * 1e3:.1f} mV, main aggressor "
          f"{aggressor['net']} ({aggressor['coupling'] * 1e3:.2f} fF); test bound {bound * 1e3:.0f} mV")
    result, _, last = run(args, args.spef, "extracted_bound", bound)
    expect(result.returncode == 0,
           f"extraction passes a bound of {bound * 1e3:.0f} mV: exit {result.returncode}, {last}")

    # Raise one coupling of the worst net and check its figure again
    with open(args.spef) as stream:
        text = stream.read()
    ids = net_ids(text, {worst["net"], aggressor["net"]})
    doctored, changed = raise_coupling(text, ids[worst["net"]], ids[aggressor["net"]])
    doctored_path = os.path.join(args.work, "raised.spef")
    with open(doctored_path, "w") as stream:
        stream.write(doctored)
    print(f"tie-noise-test: {changed} coupling lines between {worst['net']} and {aggressor['net']} "
          f"multiplied by {FACTOR}")
    for label, margin in (("raised_bound", bound), ("raised", None)):
        result, summary, last = run(args, doctored_path, label, margin)
        figure = None
        if summary:
            figure = next(entry["figure"] for entry in summary["nets"] if entry["net"] == worst["net"])
        shown = "none" if figure is None else f"{figure * 1e3:.1f} mV"
        expect(figure is not None and figure > worst["figure"],
               f"{label}: figure of {worst['net']} rises from {worst['figure'] * 1e3:.1f} mV to {shown}")
        expect(result.returncode == 1 and re.search(rf"FAIL {re.escape(worst['net'])} ", result.stdout) is not None,
               f"{label}: check fails on {worst['net']}: exit {result.returncode}, {last}")

    # Cut the extraction inside a net, and before the worst net
    cases = [("cut_inside", text[:len(text) * 3 // 5]),
             ("cut_before", text[:text.index(f"\n*D_NET {ids[worst['net']]} ") + 1])]
    cap = re.search(rf"\n(\d+ {re.escape(ids[worst['net']])}:\S+ )(\S+)\n", text)
    cases.append(("unreadable_cap", text[:cap.start(2)] + "0.00x1" + text[cap.end(2):]))
    for label, body in cases:
        path = os.path.join(args.work, f"{label}.spef")
        with open(path, "w") as stream:
            stream.write(body)
        result, summary, last = run(args, path, label)
        expect(result.returncode == 2 and summary is None and "FAIL input" in result.stderr,
               f"{label}: input refused: exit {result.returncode}, {last}")
        os.remove(path)
    os.remove(doctored_path)

    if failures:
        print(f"tie-noise-test: FAIL {len(failures)} expectations not met")
        return 1
    print("tie-noise-test: PASS the bound moves with the coupling and a damaged extraction fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
