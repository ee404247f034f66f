#!/usr/bin/env python3
"""Cell area record test"""

import argparse
import os
import re
import subprocess
import sys

RECORDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "area_record.py")


def unknown_master(text):
    """Give one buffer a master that the library lacks."""
    changed, count = re.subn(r"(\n\s*- \S+ )sg13g2_buf_1 ", r"\1sg13g2_buf_3 ", text, count=1)
    assert count == 1, "no buffer found"
    return changed


def cut_short(text):
    """Drop the end of the nets."""
    return text[:text.index("\nEND NETS")]


def stray_line(text):
    """Put a line that no statement starts into the components."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\n", start + 1)
    return text[:end] + "\n    sg13g2_buf_1 ( 0 0 ) N ;" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.def_file) as stream:
        text = stream.read()

    # Each case: a layout, and whether the record must be written
    cases = [
        ("final layout as built", text, True),
        ("buffer of an unknown master", unknown_master(text), False),
        ("nets cut short", cut_short(text), False),
        ("stray line in the components", stray_line(text), False),
    ]
    failures = 0
    for index, (title, layout, written) in enumerate(cases):
        def_path = os.path.join(args.work, f"case{index}.def")
        out_path = os.path.join(args.work, f"case{index}.rst")
        with open(def_path, "w") as stream:
            stream.write(layout)
        if os.path.exists(out_path):
            os.remove(out_path)
        result = subprocess.run([sys.executable, RECORDER, "--def", def_path, "--liberty", args.liberty, "--out", out_path],
                                capture_output=True, text=True)
        good = (result.returncode == 0) == written and os.path.exists(out_path) == written and "Traceback" not in result.stderr
        failures += not good
        reason = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
        print(f"{'ok  ' if good else 'BAD '} {title}: exit {result.returncode}, {reason}")
    print(f"area-record-test: {len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
