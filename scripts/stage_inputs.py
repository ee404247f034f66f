#!/usr/bin/env python3
"""Stage input record"""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", type=pathlib.Path)
    parser.add_argument("--drop", nargs="*", default=[], help="result patterns to remove when the inputs change")
    parser.add_argument("--inputs", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE taken into the record")
    args = parser.parse_args()

    # Hash the content of every input and setting
    lines = []
    for path in sorted(set(args.inputs)):
        if not path.is_file():
            print(f"stage inputs: {path} is missing", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}")
    lines += sorted(args.setting)
    text = "\n".join(lines) + "\n"

    # Rewrite the record only when the content changed, so that make redoes a stage by content, not by date
    if args.record.is_file() and args.record.read_text() == text:
        return 0
    for pattern in args.drop:
        for result in args.record.parent.glob(pattern):
            result.unlink()
    args.record.parent.mkdir(parents=True, exist_ok=True)
    args.record.write_text(text)
    print(f"stage inputs: {args.record.name} changed, results {' '.join(args.drop) or 'none'} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
