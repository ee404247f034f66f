#!/usr/bin/env python3
"""Extra DRC decks, one run each"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from xml.etree import ElementTree

DECKS = 6
FINISHED = re.compile(r"maximum ruleSet completed")


def progress(message):
    print(f"extra-decks: {message}", flush=True)


def cut_decks(signoff, config, folder):
    """Have the sign-off's DRC cut its decks, with a klayout that fails at once first on the path, so that each of
    its runs ends as soon as its command line is written and the sign-off ends by itself"""
    drc = os.path.join(folder, "drc")
    stand_in = os.path.join(folder, "stand_in")
    os.makedirs(stand_in, exist_ok=True)
    link = os.path.join(stand_in, "klayout")
    if not os.path.lexists(link):
        os.symlink("/bin/false", link)
    environment = dict(os.environ, PATH=stand_in + os.pathsep + os.environ["PATH"])
    with open(os.path.join(folder, "cut.log"), "w") as log:
        subprocess.run([signoff, "run", config, "--only", "drc", "-j", "8", "--out", os.path.join(folder, "run")],
                       stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    drc = os.path.join(folder, "run", "drc")
    wanted = [os.path.join(drc, name) for deck in range(DECKS) for name in (f"extra{deck}.drc", f"extra{deck}.log.cmd")]
    missing = [path for path in wanted + [os.path.join(drc, "checked.gds")] if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"extra-decks: FAIL: the sign-off wrote no {os.path.basename(missing[0])} into {drc}")
    return drc


def deck_command(drc, deck, report):
    """The sign-off's command line for a deck, with the report in the deck's own folder"""
    with open(os.path.join(drc, f"extra{deck}.log.cmd")) as stream:
        words = shlex.split(stream.read())
    words = words[words.index("klayout"):]
    words = [f"report={report}" if word.startswith("report=") else word for word in words]
    return words


def markers(report):
    """Markers of a report by rule"""
    root = ElementTree.parse(report).getroot()
    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        found[rule] = found.get(rule, 0) + 1
    return found


def run_deck(drc, deck, out):
    folder = os.path.join(out, f"deck{deck}")
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, f"extra{deck}.lyrdb")
    log = os.path.join(folder, f"extra{deck}.log")
    timing = os.path.join(folder, "time.txt")
    for path in (report, log, timing):
        if os.path.exists(path):
            os.remove(path)
    command = ["/usr/bin/time", "-v", "-o", timing] + deck_command(drc, deck, report)
    with open(os.path.join(folder, "command.txt"), "w") as stream:
        stream.write(shlex.join(command) + "\n")
    progress(f"deck {deck} started")
    with open(log, "w") as stream:
        code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder).returncode
    text = open(log).read()
    usage = open(timing).read() if os.path.exists(timing) else ""
    wall = re.search(r"Elapsed \(wall clock\) time.*: (\S+)", usage)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", usage)
    result = {"deck": deck, "exit": code, "wall": wall.group(1) if wall else "?",
              "memory_gb": int(memory.group(1)) / 1024 / 1024 if memory else 0.0,
              "finished": bool(FINISHED.search(text)), "markers": None}
    if result["finished"] and code == 0 and os.path.exists(report):
        result["markers"] = markers(report)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--config", required=True, help="sign-off configuration with the extra rules switched on")
    parser.add_argument("--out", required=True)
    parser.add_argument("--decks", type=int, nargs="+", default=list(range(DECKS)))
    parser.add_argument("--cut", help="folder of decks that an earlier run cut, in place of a new cut")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Cut the decks, then run each alone
    drc = args.cut or cut_decks(args.signoff, args.config, os.path.join(args.out, "cut"))
    progress(f"decks from {drc}")
    results = [run_deck(drc, deck, args.out) for deck in args.decks]

    # Report each deck; one that did not finish, or any marker, fails
    failed = 0
    for result in results:
        if result["markers"] is None:
            verdict = "FAIL  did not complete"
            failed += 1
        elif result["markers"]:
            verdict = "FAIL  " + ", ".join(f"{rule} {count}" for rule, count in sorted(result["markers"].items()))
            failed += 1
        else:
            verdict = "PASS  no marker"
        print(f"{verdict:40s} deck {result['deck']}: exit {result['exit']}, {result['wall']}, "
              f"{result['memory_gb']:.1f} GB")
    print(f"extra-decks: {len(results) - failed} of {len(results)} decks clean")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
